"""Checks the functional and cycle-level models against each other and against the specification."""

import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ese_bench import (CODE_SLOTS, Device, RepeatScript, SearchPlan, Sequencer, run_search,  # noqa: E402
                       spread_pass)
from ese_cases import all_cases  # noqa: E402
from ese_cycle import CycleSlot, CycleTop, Timing  # noqa: E402
from ese_slot import (CODE_MAX, COUNT_MAX, EDGES, PINS, RESULT_CONVERGED, RESULT_NEVER_FAILED,  # noqa: E402
                      RESULT_NO_COMPARE, RESULT_OUT_OF_RANGE, RESULT_VALID, SLOTS, Slot, bisect, count_compares,
                      entry_edge, linear)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = {case.name: case for case in all_cases()}

FAST = Timing(start_to_swap=2, end_to_fall=1, fall_to_swap=0, load_cycles=20, load_to_rise=0, swap_cycles=24)
SLOW = Timing(start_to_swap=9, end_to_fall=8, fall_to_swap=3, load_cycles=37, load_to_rise=3, swap_cycles=40)


def search_edge(slot, position, compares=1):
    """Runs one slot against an edge with a hard threshold until it is done."""
    codes = [slot.code]
    for _ in range(40):
        if slot.done:
            break
        slot.decide(compares, compares if slot.code >= position else 0)
        codes.append(slot.code)
    return codes


# Slot decision rules

def test_bisection_example_of_the_specification():
    slot = Slot(bisect(0, CODE_MAX))
    codes = search_edge(slot, 1500)
    assert codes[:11] == [1023, 1535, 1279, 1407, 1471, 1503, 1487, 1495, 1499, 1501, 1500]
    assert slot.result() == 1500 | RESULT_CONVERGED | RESULT_VALID


@pytest.mark.parametrize("position", [0, 1, 2, 1023, 1024, 1500, 2046])
def test_full_range_converges_in_eleven(position):
    slot = Slot(bisect(0, CODE_MAX))
    codes = search_edge(slot, position)
    assert len(codes) == 12
    assert slot.converged
    assert slot.code == position


@pytest.mark.parametrize("position", [CODE_MAX, CODE_MAX + 1])
def test_bisection_that_never_passes_is_out_of_range(position):
    # An edge at 2047 itself is never confirmed, because 2047 is never strobed
    slot = Slot(bisect(0, CODE_MAX))
    search_edge(slot, position)
    assert slot.result() == CODE_MAX | RESULT_OUT_OF_RANGE | RESULT_VALID


def test_edge_at_zero_never_fails():
    slot = Slot(bisect(0, CODE_MAX))
    search_edge(slot, 0)
    assert slot.result() == RESULT_CONVERGED | RESULT_NEVER_FAILED | RESULT_VALID


def test_midpoint_sum_is_twelve_bits():
    assert Slot(bisect(2000, 2047)).code == 2023
    assert Slot(bisect(2047, 2047)).code == 2047


def test_equal_bounds():
    passing = Slot(bisect(1000, 1000))
    passing.decide(4, 2)
    assert passing.result() == 1000 | RESULT_CONVERGED | RESULT_NEVER_FAILED | RESULT_VALID
    failing = Slot(bisect(1000, 1000))
    failing.decide(4, 1)
    assert failing.result() == 1000 | RESULT_OUT_OF_RANGE | RESULT_VALID


def test_invalid_settings_end_at_the_first_repeat():
    for word, code in ((bisect(1500, 1000), 1250), (linear(100, 150, 0), 100), (linear(500, 400, 5), 500)):
        slot = Slot(word)
        assert slot.active
        slot.decide(0, 0)
        assert slot.result() == code | RESULT_OUT_OF_RANGE | RESULT_VALID


def test_no_compare_keeps_the_code():
    slot = Slot(bisect(0, CODE_MAX))
    slot.decide(3, 0)
    slot.decide(0, 0)
    assert slot.done
    assert slot.result() == 1535 | RESULT_NO_COMPARE | RESULT_VALID


def test_linear_step_past_2047_is_out_of_range():
    slot = Slot(linear(1900, CODE_MAX, 200))
    search_edge(slot, 3000)
    assert slot.result() == 1900 | RESULT_OUT_OF_RANGE | RESULT_VALID


def test_linear_reaches_the_upper_bound_exactly():
    slot = Slot(linear(2000, CODE_MAX, 47))
    search_edge(slot, CODE_MAX)
    assert slot.result() == CODE_MAX | RESULT_CONVERGED | RESULT_VALID


def test_linear_past_upper_bound():
    slot = Slot(linear(100, 150, 20))
    codes = search_edge(slot, 200)
    assert codes == [100, 120, 140, 140]
    assert slot.result() == 140 | RESULT_OUT_OF_RANGE | RESULT_VALID


def test_mode_off_and_reserved():
    for mode in (0, 3):
        slot = Slot(mode << 30 | 20 << 11 | 10)
        assert slot.done
        assert slot.result() & RESULT_VALID == 0


# Compare counting: the functional rule against the cycle-level counters

@pytest.mark.parametrize("compares,passes", [(0, 0), (1, 1), (1023, 512), (1024, 1024), (2000, 600), (2000, 1000)])
def test_counts_stop_at_1023(compares, passes):
    bits = [spread_pass(index, compares, passes) for index in range(compares)]
    slot = CycleSlot(0, 0)
    for bit in bits:
        slot.count(bit)
    assert (slot.compares, slot.passes) == count_compares(bits)
    assert slot.compares == min(compares, COUNT_MAX)


def test_count_cases_of_the_review():
    def decision(script):
        compares, passes = count_compares(script.pass_bits())
        return compares, 2 * passes >= compares

    assert decision(RepeatScript(2000, 600)) == (1023, False)
    assert decision(RepeatScript(1023, 511, 1, 1)) == (1023, False)
    assert decision(RepeatScript(1023, 512, 977, 0)) == (1023, True)
    assert decision(RepeatScript(1024, 0)) == (1023, False)
    assert decision(RepeatScript(2000, 1000)) == (1023, False)


def test_spread_pass_counts():
    for compares in (1, 7, 1023, 2000):
        for passes in (0, 1, compares // 3, compares):
            assert sum(spread_pass(index, compares, passes) for index in range(compares)) == passes


# Cycle-level model against the functional one, on every case of the vector set

def cycle_results(case, timing):
    top = CycleTop(timing)
    sequencer = Sequencer(case.device, case.pins)
    results = {}
    runs = []
    for vectors in case.searches:
        if vectors.plan.stop_before is not None:
            continue
        run_search(top, sequencer, vectors, vectors.table, results)
        expected = {}
        for record in vectors.records:
            for pin in range(PINS):
                for slot in range(SLOTS):
                    expected[pin * EDGES + entry_edge(record.entry, slot)] = record.results[pin][slot]
        known = set(pin * EDGES + edge for pin in case.pins for edge in range(EDGES))
        expected = dict((key, value) for key, value in expected.items() if key in known)
        runs.append((vectors, dict((key, results[key]) for key in expected), expected, top.last_repeats))
    return sequencer, runs


@pytest.mark.parametrize("name", sorted(name for name, case in CASES.items() if case.searches))
@pytest.mark.parametrize("timing", [Timing(), FAST, SLOW], ids=["typical", "fast", "slow"])
def test_cycle_level_matches_functional(name, timing):
    if timing != Timing() and name in ("counts", "workload"):
        pytest.skip("long case, run at the typical timing only")
    sequencer, runs = cycle_results(CASES[name], timing)
    assert sequencer.errors == []
    measured = []
    for vectors, observed, expected, last_repeats in runs:
        assert observed == expected
        assert last_repeats == vectors.measured[-1]
        measured += vectors.measured
    assert sequencer.measured_per_batch == measured


def test_default_swap_is_the_built_one():
    top = CycleTop()
    top.count = 3
    top.start()
    falls, gaps, lengths = [], [], []
    valid_before = False
    while top.busy and top.cycle < 2000:
        _, _, valid = top.outputs()
        if valid and not valid_before:
            lengths.append(top.last_swap)
            if falls:
                gaps.append(top.cycle - falls[-1])
        if valid_before and not valid:
            falls.append(top.cycle)
        valid_before = valid
        top.clock([0] * PINS, [(0, False)] * PINS, top.cycle % 20 == 0)
    lengths.append(top.last_swap)
    assert not top.busy
    assert gaps == [16 * SLOTS + 6] * 2
    assert lengths == [16 * SLOTS, 16 * SLOTS + 3, 16 * SLOTS + 3, 16 * SLOTS]


def test_workload_figures():
    sequencer, _ = cycle_results(CASES["workload"], Timing())
    delays = [delay for delay in sequencer.mismatch if sequencer.compared[delay] and sequencer.mismatch[delay] == 0]
    assert delays == [3]
    assert sequencer.repeat_end_latency == 7
    assert sequencer.offered == sequencer.offered_slots > 0


def test_sweep_puts_a_marker_on_the_rise():
    timing = Timing()
    sequencer, _ = cycle_results(CASES["batches"], timing)
    assert 0 in sequencer.rise_offsets
    # Markers 16 cycles apart can fall no earlier in a swap than this
    earliest = 16 - timing.end_to_fall - (16 * SLOTS + 6)
    assert set(range(earliest, 4)) <= sequencer.rise_offsets


def test_codes_fit_the_vector_set():
    for case in CASES.values():
        for vectors in case.searches:
            for record in vectors.records:
                assert record.measured < CODE_SLOTS or vectors.plan.scripted, case.name


def test_random_searches_agree():
    rng = random.Random(11)
    for trial in range(3):
        thresholds = [rng.randint(0, CODE_MAX + 50) for _ in range(PINS * EDGES)]
        jitter = [[rng.randint(-4, 4) for _ in range(64)] for _ in range(PINS)]
        device = Device(thresholds, jitter)
        table = []
        for _ in range(PINS * EDGES):
            lower = rng.randint(0, CODE_MAX)
            upper = rng.randint(max(0, lower - 20), CODE_MAX)
            table.append(rng.choice([bisect(lower, upper), linear(lower, upper, rng.randint(0, 255))]))
        entries = [rng.randint(0, 255) for _ in range(3)]
        plan = SearchPlan(patterns=[rng.randint(0, 5) for _ in range(16)], body=rng.randint(4, 24), period=40)
        from ese_slot import run_search as functional_search
        expected, records = functional_search(table, entries, 3, 6, device.closed_outcome(entries, plan))
        vectors = type("Vectors", (), {})()
        vectors.entries, vectors.count, vectors.limit, vectors.plan = entries, 3, 6, plan
        vectors.measured = [record.measured for record in records]
        vectors.codes = [record.codes for record in records]
        vectors.modes = [record.modes for record in records]
        top = CycleTop(FAST if trial % 2 else Timing())
        sequencer = Sequencer(device)
        observed = {}
        run_search(top, sequencer, vectors, table, observed)
        assert sequencer.errors == []
        assert observed == expected


def test_vector_set_is_current():
    script = os.path.join(HERE, "gen_cases.py")
    completed = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout
