# Deadline scheduler tests

import pytest

LINE_PERIOD = 4800
DEADLINE = 480000
CUT_BOUND = 7200
ARRAY_BOUND = 18000
COMMAND_MARGIN = 1200
WINDOW = 8
MIRROR = 2047

CAUSE_CLASSIFIED = 0
CAUSE_UNPAIRED = 1
CAUSE_VIEW_LOST = 2
CAUSE_TRUNCATED = 3
CAUSE_TOO_LONG = 4
CAUSE_OVERFLOW = 5
CAUSE_LATE = 6

FLAG_TRUNCATED = 1
FLAG_TOO_LONG = 2
FLAG_OVERFLOW = 4
FLAG_ROUND = 8
FLAG_EDGE = 16


class TriggerTimes:
    """T(n) for evenly spaced triggers, usable as a function or a table."""

    def __init__(self, base=1_000_000, period=LINE_PERIOD):
        self.base = base
        self.period = period

    def __call__(self, line):
        return (self.base + self.period * line) % 2**32

    def __getitem__(self, line):
        return self(line)


def make_record(model, view, first, last, xmin, xmax, flags=0):
    if view == 1:
        xmin, xmax = MIRROR - xmax, MIRROR - xmin
    return model.records.ObjectRecord(
        view=view, flags=flags, first=first, first_slot=first % 760,
        height=last - first + 1, xmin=xmin, xmax=xmax,
        m00=100, m10=0, m01=0, m20=0, m11=0, m02=0,
        cx_q4=8 * (xmin + xmax), cy_q4=8 * (last - first), phi=0, hue=[0] * 8)


def settled_jobs(model, objects, through_line, lost_view=None):
    """Jobs of (last, xmin, xmax, flags A, flags B or None) objects, with their steps."""
    pairing = model.pairing.Pairing(window=WINDOW)
    if lost_view is not None:
        pairing.set_lost(lost_view, True)
    for last, xmin, xmax, flags_a, flags_b in objects:
        pairing.add(make_record(model, 0, last - 20, last, xmin, xmax, flags_a))
        if flags_b is not None and lost_view != 1:
            pairing.add(make_record(model, 1, last - 20, last, xmin, xmax, flags_b))
    jobs = []
    for line in range(min(item[0] for item in objects), through_line + 1):
        for view in (0, 1):
            if view != lost_view:
                pairing.advance(view, line)
        jobs += pairing.settle()
    return jobs


def clump(model, count, last=1000):
    objects = [(last, 45 * index, 45 * index + 30, 0, 0) for index in range(count)]
    jobs = settled_jobs(model, objects, last + WINDOW + 1)
    assert len(jobs) == count and all(int(job.step) == last + WINDOW + 1 for job in jobs)
    return jobs


def test_clump_limit_formula():
    # Derive the limit from the default registers
    fixed_latency = (WINDOW + 4) * LINE_PERIOD
    assert fixed_latency == 57600
    assert (DEADLINE - fixed_latency - CUT_BOUND - COMMAND_MARGIN) // ARRAY_BOUND == 23


@pytest.mark.parametrize("base", [1_000_000, 2**32 - 4_900_000])
def test_clump_at_limit_and_one_over(model, base):
    # End 25 paired objects on line 1,000
    times = TriggerTimes(base)
    scheduler = model.scheduler.Scheduler()
    decisions = [scheduler.admit(job, 1009, times) for job in clump(model, 25)]

    # Admit 23 with the stated projections, compared as 32-bit times
    start = times(1012)
    for index, decision in enumerate(decisions[:23]):
        assert decision.cut, index
        assert int(decision.cause) == CAUSE_CLASSIFIED, index
        assert int(decision.cut_start) % 2**32 == (start + CUT_BOUND * index) % 2**32
        assert int(decision.cut_end) % 2**32 == (start + CUT_BOUND * (index + 1)) % 2**32
        assert int(decision.finish) % 2**32 == \
            (start + CUT_BOUND + ARRAY_BOUND * (index + 1)) % 2**32
        assert int(decision.deadline) % 2**32 == (times(1000) + DEADLINE) % 2**32

    # Default the 24th and 25th as LATE, without cutting them
    for decision in decisions[23:]:
        assert not decision.cut
        assert int(decision.cause) == CAUSE_LATE


def test_late_job_does_not_move_later_jobs(model):
    # Fill the schedule with a clump of 24, whose last is LATE
    times = TriggerTimes()
    scheduler = model.scheduler.Scheduler()
    decisions = [scheduler.admit(job, 1009, times) for job in clump(model, 24)]
    assert [int(decision.cause) for decision in decisions].count(CAUSE_LATE) == 1

    # Fit one more object ending four lines later only behind the 23rd
    job = clump(model, 1, last=1004)[0]
    decision = scheduler.admit(job, 1013, times)
    assert decision.cut
    assert int(decision.cut_start) == times(1012) + 23 * CUT_BOUND
    assert int(decision.finish) == times(1012) + CUT_BOUND + 24 * ARRAY_BOUND
    assert int(decision.finish) + COMMAND_MARGIN <= int(decision.deadline)


def test_first_job_waits_for_trigger_three_lines_on(model):
    # Start two single objects far apart, each at T(n + 3)
    times = TriggerTimes()
    scheduler = model.scheduler.Scheduler()
    first = scheduler.admit(clump(model, 1, last=1000)[0], 1009, times)
    second = scheduler.admit(clump(model, 1, last=1100)[0], 1109, times)
    for decision, step in ((first, 1009), (second, 1109)):
        assert decision.cut
        assert int(decision.cut_start) == times(step + 3)
        assert int(decision.cut_end) == times(step + 3) + CUT_BOUND
        assert int(decision.finish) == times(step + 3) + CUT_BOUND + ARRAY_BOUND


def test_registers_change_the_projection(model):
    # Shorten the bounds so that 42 objects fit
    times = TriggerTimes()
    scheduler = model.scheduler.Scheduler(cut_bound=1000, array_bound=10000,
                                          command_margin=500)
    decisions = [scheduler.admit(job, 1009, times) for job in clump(model, 43)]
    admitted = [bool(decision.cut) for decision in decisions]

    # Admit while 57,600 + 1,000 + 10,000 (index + 1) + 500 fits in 480,000
    limit = (DEADLINE - 57600 - 1000 - 500) // 10000
    assert limit == 42
    assert admitted == [True] * limit + [False] * (43 - limit)


@pytest.mark.parametrize("flags_a, flags_b, lost_view, cause", [
    (0, 0, None, CAUSE_CLASSIFIED),
    (FLAG_EDGE, FLAG_ROUND, None, CAUSE_CLASSIFIED),
    (FLAG_TRUNCATED, None, None, CAUSE_UNPAIRED),
    (FLAG_OVERFLOW, None, 1, CAUSE_VIEW_LOST),
    (FLAG_TOO_LONG, FLAG_TRUNCATED, None, CAUSE_TRUNCATED),
    (FLAG_OVERFLOW, FLAG_TOO_LONG, None, CAUSE_TOO_LONG),
    (FLAG_OVERFLOW, FLAG_EDGE, None, CAUSE_OVERFLOW),
])
def test_lowest_cause(model, flags_a, flags_b, lost_view, cause):
    jobs = settled_jobs(model, [(1000, 500, 540, flags_a, flags_b)], 1009, lost_view)
    assert len(jobs) == 1
    decision = model.scheduler.Scheduler().admit(jobs[0], 1009, TriggerTimes())
    assert int(decision.cause) == cause
    assert bool(decision.cut) == (cause == CAUSE_CLASSIFIED)


def test_lowest_cause_over_late(model):
    # Make a TOO_LONG object that would also miss its deadline
    times = TriggerTimes()
    scheduler = model.scheduler.Scheduler()
    for job in clump(model, 23):
        assert scheduler.admit(job, 1009, times).cut
    job = settled_jobs(model, [(1000, 1950, 1990, FLAG_TOO_LONG, 0)], 1009)[0]
    decision = scheduler.admit(job, 1009, times)
    assert not decision.cut
    assert int(decision.cause) == CAUSE_TOO_LONG

    # Expect LATE for a clean object in the same place
    job = settled_jobs(model, [(1000, 1950, 1990, 0, 0)], 1009)[0]
    decision = scheduler.admit(job, 1009, times)
    assert int(decision.cause) == CAUSE_LATE


@pytest.mark.parametrize("array_bound, admitted", [(414000, True), (414001, False)])
def test_deadline_boundary(model, array_bound, admitted):
    # Land finish + C exactly on the deadline, then one cycle past it
    times = TriggerTimes()
    scheduler = model.scheduler.Scheduler(array_bound=array_bound)
    decision = scheduler.admit(clump(model, 1)[0], 1009, times)
    assert bool(decision.cut) == admitted
    assert int(decision.cause) == (CAUSE_CLASSIFIED if admitted else CAUSE_LATE)
    if admitted:
        assert int(decision.finish) + COMMAND_MARGIN == times(1000) + DEADLINE


@pytest.mark.parametrize("last_a, last_b", [(1000, 1005), (1005, 1000)])
def test_pair_deadline_from_view_a(model, last_a, last_b):
    # Take L from view A's record, whichever view ends first
    pairing = model.pairing.Pairing(window=WINDOW)
    pairing.add(make_record(model, 0, 950, last_a, 500, 540))
    pairing.add(make_record(model, 1, 950, last_b, 500, 540))
    jobs = []
    for line in range(990, 1030):
        pairing.advance(0, line)
        pairing.advance(1, line)
        jobs += [(job, line) for job in pairing.settle()]
    assert len(jobs) == 1
    job, step = jobs[0]
    assert step == last_a + WINDOW + 1
    times = TriggerTimes()
    decision = model.scheduler.Scheduler().admit(job, step, times)
    assert decision.cut
    assert int(decision.deadline) == times(last_a) + DEADLINE


def test_unpaired_deadline_from_own_record(model):
    # Settle a lone view B record two windows after its last line
    pairing = model.pairing.Pairing(window=WINDOW)
    pairing.add(make_record(model, 1, 980, 1000, 500, 540))
    jobs = []
    for line in range(990, 1030):
        pairing.advance(0, line)
        pairing.advance(1, line)
        jobs += pairing.settle()
    assert len(jobs) == 1
    times = TriggerTimes()
    decision = model.scheduler.Scheduler().admit(jobs[0], 1017, times)
    assert not decision.cut
    assert int(decision.cause) == CAUSE_UNPAIRED
    assert int(decision.deadline) == times(1000) + DEADLINE


def test_defaulted_jobs_do_not_move_projections(model):
    # Mix unpaired and flagged objects into a clump of 23 clean pairs
    objects = []
    for index in range(35):
        flags_a, flags_b = 0, 0
        if index % 4 == 1:
            flags_b = None
        elif index % 4 == 3 and index < 12:
            flags_a = FLAG_TRUNCATED
        objects.append((1000, 45 * index, 45 * index + 30, flags_a, flags_b))
    jobs = settled_jobs(model, objects, 1009)
    assert len(jobs) == 35

    # Project the clean pairs as if they were alone
    times = TriggerTimes()
    scheduler = model.scheduler.Scheduler()
    start = times(1012)
    clean = 0
    for job, (_, _, _, flags_a, flags_b) in zip(jobs, objects):
        decision = scheduler.admit(job, 1009, times)
        if flags_b is None:
            assert int(decision.cause) == CAUSE_UNPAIRED
        elif flags_a:
            assert int(decision.cause) == CAUSE_TRUNCATED
        else:
            assert int(decision.cause) == CAUSE_CLASSIFIED
            assert int(decision.finish) == start + CUT_BOUND + ARRAY_BOUND * (clean + 1)
            clean += 1
    assert clean == 23
