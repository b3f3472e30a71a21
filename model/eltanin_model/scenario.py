"""Scenario loading, defaults and timing constants."""

import copy
import json

# Port and clock constants
TICK_NS = 10
TICKS_PER_FRAME = 4
FRAME_PAYLOAD = 15
TRAINING_FRAMES = 2048
DECODE_CYCLES_PER_TICK = 0.75
IDLE_FRAME = bytes.fromhex("FFFFFFFF0000FFFF000000000000FFFF")

# Merge and capture constants (register defaults)
JOIN_TIMEOUT_CYCLES = 1500
STALL_LIMIT_CYCLES = 600
BANK_ENTRIES = 4096
BANK_RESERVE = 8 + 4
BLOCK_WORDS = 1024
SDRAM_WORDS = 1 << 25
DEFAULT_DEPTH_WORDS = SDRAM_WORDS - BLOCK_WORDS

CORE_DEFAULTS = {
    "enabled": True,
    "latency_ticks": 40,
    "start": 0,
    "rate": 0.05,
    "address_bytes": [2, 4, 2, 1],
    "sync_interval_ticks": 3000,
    "keepalive_ticks": 100,
    "fifo_bytes": 4096,
    "segments": [],
    "overflows": [],
    "sync_split": [],
    "address_start": None,
    "fill_bytes": 0,
    "shared_timestamps": False,
    "mean_bytes": None,
}

SCENARIO_DEFAULTS = {
    "name": "unnamed",
    "description": "",
    "seed": 1,
    "traffic_ticks": 1000,
    "tail_ticks": 1000,
    "timestamp_start": 0x1000,
    "capture_start": -100,
    "drift_ppm": 0.0,
    "skew_ps": None,
    "max_skew_ps": 21000,
    "lane_uncertainty_ps": 0,
    "cores": {},
    "clock_stops": [],
    "events": [],
    "bad_frames": [],
    "merge": {"join_timeout_cycles": JOIN_TIMEOUT_CYCLES, "stall_limit_cycles": STALL_LIMIT_CYCLES},
    "trigger": {"post_count": None, "pretrigger_count": 0, "arm_mode": "auto", "active_low": [],
                "enable": [1, 2, 3, 5], "match": []},
    "filter": {"drop_kinds": [], "drop_cores": [], "drop_ranges": []},
    "capture": {"depth_words": DEFAULT_DEPTH_WORDS},
    "compare_after_ns": 3000,
    "check_emitted_before_line": False,
    "training_check": False,
}

EVENT_NAMES = ("host_trigger", "error_line", "watchdog_line", "decode_reset", "arm", "disarm",
               "trace_reset", "sdram_reset")
# domain resets by register, each held for its "ticks"
DOMAIN_RESETS = ("trace_reset", "decode_reset", "sdram_reset")
# what a decode reset's case does in the first decode cycle after it
DECODE_RESET_ACCESSES = (None, "host_trigger")
LINE_SOURCES = {"error_line": 1, "watchdog_line": 2}


class ScenarioError(Exception):
    """The scenario is malformed or a decision in it depends on hardware latency."""


def _merge_dict(base, override):
    result = copy.deepcopy(base)
    for key, value in override.items():
        if isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = _merge_dict(result[key], value)
        else:
            result[key] = copy.deepcopy(value)
    return result


def normalise(raw):
    """Fill in defaults and return a scenario with 8 fully specified cores."""
    unknown = set(raw) - set(SCENARIO_DEFAULTS)
    if unknown:
        raise ScenarioError(f"unknown scenario keys: {sorted(unknown)}")
    scenario = _merge_dict(SCENARIO_DEFAULTS, raw)
    default_core = _merge_dict(CORE_DEFAULTS, raw.get("cores", {}).get("default", {}))
    cores = []
    for core in range(8):
        override = scenario["cores"].get(str(core), {})
        unknown = set(override) - set(CORE_DEFAULTS)
        if unknown:
            raise ScenarioError(f"core {core}: unknown keys {sorted(unknown)}")
        cores.append(_merge_dict(default_core, override))
    scenario["cores"] = cores
    for event in scenario["events"]:
        if event.get("event") not in EVENT_NAMES:
            raise ScenarioError(f"unknown event {event!r}")
        if event["event"] in DOMAIN_RESETS and not (isinstance(event.get("ticks"), int) and event["ticks"] > 0):
            raise ScenarioError(f"a domain reset needs its length in ticks: {event!r}")
        if event.get("access") not in DECODE_RESET_ACCESSES or ("access" in event and event["event"] != "decode_reset"):
            raise ScenarioError(f"only a decode reset takes an access, and only a host trigger: {event!r}")
    if not set(scenario["trigger"]["active_low"]) <= set(LINE_SOURCES.values()):
        raise ScenarioError("active_low takes the line sources 1 and 2")
    if scenario["capture"]["depth_words"] % BLOCK_WORDS:
        raise ScenarioError("capture depth must be a multiple of 1,024 words")
    return scenario


def load(path):
    with open(path) as handle:
        return normalise(json.load(handle))


def tick_to_cycle(tick):
    """Decode cycle at which an edge at this tick is first visible (nominal clocks)."""
    return (tick * 3 + 3) // 4
