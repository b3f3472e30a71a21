"""Command line: write the testbench files of one scenario."""

import argparse
import json
import os
import sys

from . import reference
from .capture import match_table_words
from .generator import IDLE_LINES, frame_bytes, lane_lines
from .scenario import TICK_NS, ScenarioError, load, normalise


FULL_RATE_MODES = ("even", "burst", "single_core_even", "single_core_even_one_idle", "eight_core_burst",
                   "fast_clock_full_rate", "fast_clock_eight_core_burst")

# The fast-clock runs repeat a run with the trace clock 100 ppm fast, the
# port's worst case against the deformatter and the frame FIFO.
FAST_CLOCK_MODES = {"fast_clock_full_rate": "even", "fast_clock_eight_core_burst": "eight_core_burst"}
FAST_CLOCK_PPM = -100.0

# length of the eight-core burst, the eight banks' absorption target
EIGHT_CORE_BURST_TICKS = 27500


def full_rate_scenario(seed, duration_us, mode):
    """Long run at the full port rate, with 6-byte average packets or 2-byte bursts."""
    ticks = duration_us * 1000 // TICK_NS
    tail_ticks = 6000
    drift_ppm = 0.0
    if mode in FAST_CLOCK_MODES:
        mode, drift_ppm = FAST_CLOCK_MODES[mode], FAST_CLOCK_PPM
    if mode == "burst":
        # Core 0 fills the port with 2-byte packets for 33 us in every 100 us and sends a TIMESTAMP
        # every 2 us. Core 1 stays live and silent, its TIMESTAMPs one tick ahead of core 0's.
        segments = []
        for start in range(200, ticks, 10000):
            segments.append({"at": start, "fill_bytes": 32, "address_bytes": [1, 0, 0, 0],
                             "shared_timestamps": True})
            segments.append({"at": start + 3300, "fill_bytes": 0, "shared_timestamps": False})
        cores = {"default": {"enabled": False, "rate": 0.0, "keepalive_ticks": 200},
                 "0": {"enabled": True, "fifo_bytes": 16384, "segments": segments},
                 "1": {"enabled": True, "start": 199}}
    elif mode == "single_core_even":
        # Core 0 takes every frame that the seven idle cores leave free, which
        # is 43 of every 50 with their TIMESTAMPs every 2 us.
        cores = {"default": {"rate": 0.0, "keepalive_ticks": 200},
                 "0": {"fill_bytes": 32, "mean_bytes": 6.0, "fifo_bytes": 1 << 16, "keepalive_ticks": 100}}
    elif mode == "single_core_even_one_idle":
        # With one idle core instead of seven, core 0 takes 49 frames of 50.
        cores = {"default": {"enabled": False, "rate": 0.0, "keepalive_ticks": 200},
                 "0": {"enabled": True, "fill_bytes": 32, "mean_bytes": 6.0, "fifo_bytes": 1 << 16,
                       "keepalive_ticks": 100},
                 "1": {"enabled": True}}
    elif mode == "eight_core_burst":
        # Every core fills its share of the port with 2-byte packets and
        # sends a TIMESTAMP only every 2 us, then the banks drain.
        burst = [{"at": 200, "fill_bytes": 32, "address_bytes": [1, 0, 0, 0], "shared_timestamps": True},
                 {"at": 200 + EIGHT_CORE_BURST_TICKS, "fill_bytes": 0, "shared_timestamps": False}]
        cores = {"default": {"rate": 0.0, "keepalive_ticks": 200, "fifo_bytes": 1 << 16, "segments": burst}}
        ticks = max(ticks, 200 + EIGHT_CORE_BURST_TICKS)
    else:
        # Every core keeps its trace FIFO topped up, so every frame carries 15
        # stream bytes, and its records average exactly 6 stream bytes.
        cores = {"default": {"fill_bytes": 32, "mean_bytes": 6.0, "fifo_bytes": 1 << 16, "latency_ticks": 8}}
    return normalise({
        "name": f"full_rate_{mode}",
        "description": f"{duration_us} us at the full port rate ({mode}, trace clock drift {drift_ppm:+.0f} ppm)",
        "seed": seed,
        "drift_ppm": drift_ppm,
        "traffic_ticks": ticks,
        "tail_ticks": tail_ticks,
        "cores": cores,
    })


def write_case(scenario, out, check=True):
    os.makedirs(out, exist_ok=True)
    counts = {"lines": 0, "cycles": 0, "stops": 0}
    lanes = open(os.path.join(out, "lanes.hex"), "w")

    # Stream the lanes while the trace is generated
    def line_sink(item):
        if item[0] == "stop":
            lanes.write(f"@stop {item[2]}\n")
            counts["stops"] += 1
            counts["lines"] += 1
            return
        lines = IDLE_LINES if item[0] == "idle" else lane_lines(frame_bytes(item))
        lanes.write("\n".join(lines) + "\n")
        counts["lines"] += 4
        counts["cycles"] += 4

    try:
        trace = reference.Trace(scenario, line_sink, log_records=scenario["check_emitted_before_line"])
    finally:
        lanes.close()
    generator = trace.generator
    print(f"{scenario['name']}: {counts['cycles']} trace cycles, {len(trace.frames)} core frames")

    result = reference.run(scenario, reference.NOMINAL, trace)
    if check:
        print(f"{scenario['name']}: checking the result under the latency bounds")
        reference.check(scenario, trace, result)
    if scenario["check_emitted_before_line"]:
        checked = reference.check_emitted_before_line(trace, result)
        print(f"{scenario['name']}: all {checked} ADDRESS records emitted before the line are in the buffer")

    with open(os.path.join(out, "expected.hex"), "w") as handle:
        for value in result["words"]:
            handle.write(f"{value:016x}\n")
    with open(os.path.join(out, "events.txt"), "w") as handle:
        for tick, name, value in generator.events:
            handle.write(f"{tick} {name} {value}\n")

    trigger = scenario["trigger"]
    meta = {
        "name": scenario["name"],
        "description": scenario["description"],
        "seed": scenario["seed"],
        "tick_ns": TICK_NS,
        "trace_period_ps": 10000.0 * (1.0 + scenario["drift_ppm"] * 1e-6),
        "skew_ps": generator.skew_ps,
        "lane_uncertainty_ps": scenario["lane_uncertainty_ps"],
        "traffic_start_tick": generator.start,
        "capture_start_tick": generator.capture_start_tick,
        "end_tick": generator.end_tick,
        "compare_tick": generator.end_tick + scenario["compare_after_ns"] // TICK_NS,
        "clock_stops": [{key: stop[key] for key in ("tick", "ticks", "processor_reset")}
                        for stop in generator.stops],
        "lanes": counts,
        "config": {
            "enabled_mask": sum(1 << core for core in range(8) if scenario["cores"][core]["enabled"]),
            "join_timeout_cycles": scenario["merge"]["join_timeout_cycles"],
            "stall_limit_cycles": scenario["merge"]["stall_limit_cycles"],
            "post_count": trigger["post_count"],
            "pretrigger_count": trigger["pretrigger_count"],
            "arm_mode": int(trigger["arm_mode"] == "auto"),
            "line_polarity": sum(1 << source for source in trigger["active_low"]),
            "trigger_enable": trigger["enable"],
            "trigger_match": trigger["match"],
            "match_table": [f"{word:016x}" for word in match_table_words(trigger["match"])],
            "filter": scenario["filter"],
            "depth_words": scenario["capture"]["depth_words"],
        },
        "training_check": scenario["training_check"],
        "domain_resets": {name: [dict(reset) for reset in resets] for name, resets in generator.resets.items()},
        "capture_end": bool(generator.resets["sdram_reset"]),
        "expected_words": len(result["words"]),
        "counters": result["state"],
        "model_timing": result["timing"],
        "latency_checked": check,
        "generator": trace.stats,
    }
    with open(os.path.join(out, "meta.json"), "w") as handle:
        json.dump(meta, handle, indent=1)
        handle.write("\n")
    print(f"{scenario['name']}: {len(result['words'])} expected words written to {out}")
    return meta


def main(argv=None):
    parser = argparse.ArgumentParser(prog="eltanin_model.gen", description=__doc__)
    parser.add_argument("--case", help="scenario JSON file")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, help="override the scenario's seed")
    parser.add_argument("--full-rate", choices=FULL_RATE_MODES,
                        help="generate a long full-rate run instead of a scenario file")
    parser.add_argument("--duration-us", type=int, default=1000, help="length of a full-rate run")
    parser.add_argument("--no-check", action="store_true",
                        help="skip the reruns under the latency bounds")
    arguments = parser.parse_args(argv)
    try:
        if arguments.full_rate:
            scenario = full_rate_scenario(arguments.seed or 1, arguments.duration_us, arguments.full_rate)
        elif arguments.case:
            scenario = load(arguments.case)
            if arguments.seed is not None:
                scenario["seed"] = arguments.seed
        else:
            parser.error("give --case or --full-rate")
        write_case(scenario, arguments.out, check=not arguments.no_check)
    except ScenarioError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
