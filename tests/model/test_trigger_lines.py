"""Line polarity, line pulses and the commands in scenario runs"""

import pytest

from eltanin_model import generator, reference
from eltanin_model.scenario import ScenarioError, normalise

from specification import ERROR_LINE, TRIGGER, WATCHDOG_LINE, fields

QUIET = {
    "name": "quiet",
    "seed": 3,
    "traffic_ticks": 1400,
    "tail_ticks": 600,
    "cores": {"default": {"rate": 0.05, "latency_ticks": 20,
                          "segments": [{"at": 300, "rate": 0.0}, {"at": 1000, "rate": 0.05}]}},
}


def scenario(events, **trigger):
    return normalise(dict(QUIET, events=events, trigger=dict({"post_count": 20}, **trigger)))


def sources(result):
    return [fields(word)["payload"] >> 28 for word in result["words"] if fields(word)["kind"] == TRIGGER]


def test_active_low_line_events_give_pin_levels():
    events = generator.Generator(scenario([{"at": 600, "event": "error_line"},
                                           {"at": 700, "event": "watchdog_line", "width_ticks": 10}],
                                          active_low=[ERROR_LINE])).events
    lines = [(name, value) for _, name, value in events if name.endswith("_line")]
    assert lines == [("error_line", 0), ("error_line", 1), ("watchdog_line", 1), ("watchdog_line", 0)]


def test_active_low_assertion_fires_like_active_high():
    high = reference.run(scenario([{"at": 600, "event": "error_line"}]))
    low = reference.run(scenario([{"at": 600, "event": "error_line"}], active_low=[ERROR_LINE, WATCHDOG_LINE]))
    assert sources(low) == [ERROR_LINE]
    assert low["words"] == high["words"]
    assert low["state"]["ERROR_LINE_COUNT"] == 1


def test_glitch_is_never_accepted():
    result = reference.run(scenario([{"at": 500, "event": "error_line", "width_ticks": 1},
                                     {"at": 600, "event": "watchdog_line", "width_ticks": 4}],
                                    active_low=[ERROR_LINE]))
    assert sources(result) == [WATCHDOG_LINE]
    assert (result["state"]["ERROR_LINE_COUNT"], result["state"]["WATCHDOG_LINE_COUNT"]) == (0, 1)


def test_pulse_between_one_and_three_decode_cycles_is_refused():
    with pytest.raises(ScenarioError):
        reference.run(scenario([{"at": 600, "event": "error_line", "width_ticks": 2}]))


def test_line_while_disarmed_is_counted_and_ignored():
    result = reference.run(scenario([{"at": 600, "event": "error_line"}], arm_mode="manual"))
    assert sources(result) == []
    assert result["state"]["ERROR_LINE_COUNT"] == 1
    assert result["state"]["IGNORED_TRIGGER_COUNT"] == 1
    assert result["state"]["TRIGGER_STATE"] == "DISARMED"


def test_host_command_after_arm_command_fires():
    result = reference.check(scenario([{"at": 500, "event": "arm"}, {"at": 700, "event": "host_trigger"}],
                                      arm_mode="manual"))
    assert sources(result) == [5]


def test_arm_command_before_capture_start_is_refused():
    with pytest.raises(ScenarioError):
        generator.Generator(scenario([{"at": -200, "event": "arm"}], arm_mode="manual"))


def test_unknown_polarity_and_mode_refused():
    with pytest.raises(ScenarioError):
        normalise(dict(QUIET, trigger={"active_low": [3]}))
    with pytest.raises(ScenarioError):
        reference.run(scenario([], arm_mode="sometimes"))
