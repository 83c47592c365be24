# View lag tests

import pytest

CAUSE_CLASSIFIED = 0
CAUSE_UNPAIRED = 1
CAUSE_VIEW_LOST = 2
WINDOW = 8
LAG_LIMIT = 32
MODULUS = 1 << 24
MIRROR = 2047
PERIOD = 4800

# Put the lines of a scenario either at 0 or across the wrap of the line number
ORIGINS = [0, MODULUS - 30]


def record(model, view, first, last, xmin, xmax):
    """A record with its columns and centroid given as view A sees them."""
    centre = 8 * (xmin + xmax)
    if view == 1:
        xmin, xmax = MIRROR - xmax, MIRROR - xmin
        centre = 16 * MIRROR - centre
    return model.records.ObjectRecord(
        view=view, first=first % MODULUS, first_slot=first % 760, height=last - first + 1,
        xmin=xmin, xmax=xmax, m00=100, m10=0, m01=0, m20=0, m11=0, m02=0,
        cx_q4=centre, cy_q4=8 * (last - first), phi=0, hue=[0] * 8)


class Core:
    """The core's side of a scenario: one trigger a line and both record channels.

    Objects are (view, last line index, xmin), each 5 lines and 41 columns. A record
    travels with the messages of the line after its last, ahead of that line's
    LINE_DONE marker, and a view sends its messages in line order.
    """

    def __init__(self, model, objects, origin=0):
        self.origin = origin
        self.pairing = model.pairing.Pairing(WINDOW)
        self.records = {0: {}, 1: {}}
        for view, last, xmin in objects:
            item = record(model, view, origin + last - 4, origin + last, xmin, xmin + 40)
            self.records[view].setdefault(last + 1, []).append(item)
        self.sent = {0: -1, 1: -1}
        self.jobs = []
        self.formed = []

    def line(self, index):
        return (self.origin + index) % MODULUS

    def index(self, line):
        return (int(line) - self.origin) % MODULUS

    def settle(self, slot):
        for job in self.pairing.settle():
            self.jobs.append(job)
            self.formed.append(slot)

    def trigger(self, index):
        self.pairing.trigger(self.line(index))
        self.settle(index)

    def deliver(self, view, through, slot):
        for index in range(self.sent[view] + 1, through + 1):
            for item in self.records[view].get(index, []):
                self.pairing.add(item)
            self.pairing.advance(view, self.line(index))
            self.settle(slot)
        self.sent[view] = max(self.sent[view], through)

    def run(self, start, stop, delivered, lagging=0):
        """Trigger lines start to stop. After the trigger of line n, each view sends its
        messages up to line delivered(view, n), the lagging view last."""
        # Take the punctual view's messages first. The intake alternates between the
        # channels, so a lagging view's backlog is still arriving when the other view's
        # marker has been taken.
        for slot in range(start, stop + 1):
            self.trigger(slot)
            for view in (1 - lagging, lagging):
                self.deliver(view, delivered(view, slot), slot)

    def outline(self):
        """Each job as (view A last, view B last, step, cause), lines as indices."""
        result = []
        for job in self.jobs:
            a = None if job.a is None else self.index(job.a.last)
            b = None if job.b is None else self.index(job.b.last)
            result.append((a, b, self.index(job.step), int(job.cause)))
        return result


def punctual(view, slot):
    return slot - 1


def held(lagging, first, release):
    """The lagging view's messages of lines first to release - 1 wait for line release."""
    def delivered(view, slot):
        if view == lagging and first < slot < release:
            return first - 1
        return slot - 1
    return delivered


def behind(lagging, start, lag):
    """From line start on, the lagging view's completed line is lag lines behind each
    trigger."""
    def delivered(view, slot):
        if view == lagging and slot > start:
            return max(start - 1, slot - lag + 1)
        return slot - 1
    return delivered


def pair(last, xmin):
    return [(0, last, xmin), (1, last, xmin)]


def lone(view, last, xmin):
    return [(view, last, xmin)]


# Lag limit

@pytest.mark.parametrize("origin", ORIGINS)
@pytest.mark.parametrize("lagging", [0, 1])
def test_lag_of_32_lines_is_not_a_loss(model, lagging, origin):
    # Stop the lagging view at line 14 and trigger up to line 46
    core = Core(model, pair(5, 100) + pair(20, 300), origin)
    core.run(1, 46, held(lagging, 15, 1000), lagging)

    # Expect only the pair of line 5, because the step engine waits for the lagging view
    assert core.outline() == [(5, 5, 14, CAUSE_CLASSIFIED)]
    assert core.formed == [15]


@pytest.mark.parametrize("origin", ORIGINS)
@pytest.mark.parametrize("lagging", [0, 1])
def test_lag_of_33_lines_is_a_loss(model, lagging, origin):
    core = Core(model, pair(5, 100) + pair(20, 300), origin)
    core.run(1, 46, held(lagging, 15, 1000), lagging)
    assert len(core.jobs) == 1

    # Trigger line 47, 33 lines after the lagging view's line 14
    core.trigger(47)
    other = 1 - lagging
    if other == 0:
        expected = (20, None, 20 + WINDOW + 1, CAUSE_VIEW_LOST)
    else:
        expected = (None, 20, 20 + 2 * WINDOW + 1, CAUSE_VIEW_LOST)
    assert core.outline()[1:] == [expected]
    assert core.formed[1:] == [47]


@pytest.mark.xfail(strict=True, reason="expects a view without a marker since the core reset to count as "
                   "lost at once; the board and the model count it lost once 33 triggers have passed")
def test_view_without_a_marker_counts_as_lost(model):
    # Hold view B's messages from the start to line 20, well inside the lag limit
    core = Core(model, pair(5, 100))
    core.run(1, 40, held(1, 0, 20), lagging=1)

    # Settle view A's record alone before view B's first marker, and view B's on its own step
    assert core.outline() == [(5, None, 14, CAUSE_VIEW_LOST), (None, 5, 22, CAUSE_UNPAIRED)]
    assert core.formed == [15, 23]


# Other view's records during a loss

def test_other_view_records_settle_at_their_own_steps(model):
    # Hold view A from line 15 to 65, while view B runs on
    core = Core(model, pair(5, 100) + pair(20, 300) + pair(40, 500))
    core.run(1, 64, held(0, 15, 65))

    # Expire view B's records at steps 37 and 57, each as the step is reached
    assert core.outline()[1:] == [(None, 20, 37, CAUSE_VIEW_LOST), (None, 40, 57, CAUSE_VIEW_LOST)]
    assert core.formed[1:] == [47, 58]


def test_view_a_records_settle_alone_while_b_lags(model):
    # Hold view B instead, so view A's records settle alone at steps 29 and 49
    core = Core(model, pair(20, 300) + pair(40, 500))
    core.run(1, 64, held(1, 15, 65), lagging=1)
    assert core.outline() == [(20, None, 29, CAUSE_VIEW_LOST), (40, None, 49, CAUSE_VIEW_LOST)]
    assert core.formed == [47, 50]


def test_waiting_records_pair_during_a_loss(model):
    # Deliver both records of line 5 and a lone one of each view, then hold view A after line 6
    objects = pair(5, 100) + lone(0, 4, 1500) + lone(1, 10, 900)
    core = Core(model, objects)
    core.run(1, 38, held(0, 7, 1000))
    assert core.jobs == []

    # Settle steps 13 to 37 at the trigger of line 39, the pair by the normal rule
    core.trigger(39)
    assert core.outline() == [(4, None, 13, CAUSE_UNPAIRED), (5, 5, 14, CAUSE_CLASSIFIED),
                              (None, 10, 27, CAUSE_VIEW_LOST)]
    assert core.formed == [39, 39, 39]


# Records of the lagging view

def test_late_records_settle_unpaired_at_the_next_step(model):
    core = Core(model, pair(20, 300) + pair(40, 500))
    core.run(1, 65, held(0, 15, 65))
    assert [item[:2] for item in core.outline()] == [(None, 20), (None, 40)]

    # Settle both late records at step 65, which is formed after the trigger of line 66
    core.run(66, 70, punctual)
    assert core.outline()[2:] == [(20, None, 65, CAUSE_UNPAIRED), (40, None, 65, CAUSE_UNPAIRED)]
    assert core.formed[2:] == [66, 66]


def test_late_view_b_records_settle_unpaired(model):
    # Hold view B, whose late records expire at step 65 with view A present
    core = Core(model, pair(20, 300) + pair(40, 500))
    core.run(1, 70, held(1, 15, 65), lagging=1)
    assert core.outline() == [(20, None, 29, CAUSE_VIEW_LOST), (40, None, 49, CAUSE_VIEW_LOST),
                              (None, 20, 65, CAUSE_UNPAIRED), (None, 40, 65, CAUSE_UNPAIRED)]


# Steady lag

@pytest.mark.parametrize("lagging", [0, 1])
def test_pairs_form_with_a_steady_lag_of_32_lines(model, lagging):
    # Let the lagging view fall back to 32 lines behind after line 5 and stay there
    lasts = [10, 30, 50, 70, 90]
    objects = [item for number, last in enumerate(lasts) for item in pair(last, 100 + 200 * number)]
    core = Core(model, objects)
    core.run(1, 140, behind(lagging, 6, 32), lagging)

    # Pair every object at its usual step, once the lagging view reaches it
    assert core.outline() == [(last, last, last + WINDOW + 1, CAUSE_CLASSIFIED) for last in lasts]
    assert core.formed == [last + WINDOW + 1 + LAG_LIMIT - 1 for last in lasts]


def test_steady_lag_of_33_lines_splits_every_pair(model):
    # Let view A fall back to 33 lines behind after line 5 and stay there
    lasts = [30, 50, 70]
    objects = [item for number, last in enumerate(lasts) for item in pair(last, 100 + 200 * number)]
    core = Core(model, objects)
    core.run(1, 140, behind(0, 6, 33))

    # Expire view B's records on time, and settle view A's at the step after they arrive
    expected = []
    for last in lasts:
        expected.append((None, last, last + 2 * WINDOW + 1, CAUSE_VIEW_LOST))
        expected.append((last, None, last + 33, CAUSE_UNPAIRED))
    assert core.outline() == expected
    assert core.formed == [step + 1 for _, _, step, _ in expected]


# Recovery

def test_records_pair_again_after_catching_up(model):
    # Release view A's held messages at line 55, before view B's record of line 40 expires
    objects = pair(5, 100) + pair(20, 300) + pair(40, 500) + pair(80, 700) + lone(1, 100, 900)
    core = Core(model, objects)
    core.run(1, 130, held(0, 15, 55))
    assert core.outline() == [
        (5, 5, 14, CAUSE_CLASSIFIED),
        (None, 20, 37, CAUSE_VIEW_LOST),
        (20, None, 55, CAUSE_UNPAIRED),
        (40, 40, 55, CAUSE_CLASSIFIED),
        (80, 80, 89, CAUSE_CLASSIFIED),
        (None, 100, 117, CAUSE_UNPAIRED),
    ]
    assert core.formed == [15, 47, 56, 56, 90, 118]


@pytest.mark.parametrize("lag", [32, 33])
def test_catching_up_to_the_lag_limit(model, lag):
    # Hold view A from line 15, then let it follow lag lines behind from line 65
    objects = pair(5, 100) + lone(1, 50, 900) + pair(80, 700)
    core = Core(model, objects)

    def delivered(view, slot):
        if view == 0 and 15 < slot < 65:
            return 14
        if view == 0 and slot >= 65:
            return slot - lag + 1
        return slot - 1

    core.run(1, 150, delivered)
    if lag == LAG_LIMIT:
        # Wait for view A again, so view B's lone record settles when A reaches step 67
        assert core.outline() == [(5, 5, 14, CAUSE_CLASSIFIED), (None, 50, 67, CAUSE_UNPAIRED),
                                  (80, 80, 89, CAUSE_CLASSIFIED)]
        assert core.formed == [15, 67 + LAG_LIMIT - 1, 89 + LAG_LIMIT - 1]
    else:
        # Stay lost, so view B's records expire on time and view A's record of line 80 is late
        assert core.outline() == [(5, 5, 14, CAUSE_CLASSIFIED), (None, 50, 67, CAUSE_VIEW_LOST),
                                  (None, 80, 97, CAUSE_VIEW_LOST), (80, None, 113, CAUSE_UNPAIRED)]
        assert core.formed == [15, 68, 98, 114]


# Core control case view_lag

def test_view_lag_case(model):
    # Hold view A's messages of lines 15 to 64 back to line 65
    objects = pair(5, 100) + pair(20, 300) + pair(40, 500) + pair(80, 700)
    core = Core(model, objects)
    core.run(1, 120, held(0, 15, 65))
    assert core.outline() == [
        (5, 5, 14, CAUSE_CLASSIFIED),
        (None, 20, 37, CAUSE_VIEW_LOST),
        (None, 40, 57, CAUSE_VIEW_LOST),
        (20, None, 65, CAUSE_UNPAIRED),
        (40, None, 65, CAUSE_UNPAIRED),
        (80, 80, 89, CAUSE_CLASSIFIED),
    ]
    assert [int(job.number) for job in core.jobs] == list(range(6))
    assert core.formed == [15, 47, 58, 66, 66, 90]
    assert core.pairing.pending() == 0

    # Classify the pairs of lines 5 and 80 and give the others the default
    scheduler = model.scheduler.Scheduler()
    decisions = [scheduler.admit(job, job.step, PERIOD) for job in core.jobs]
    assert [decision.cut for decision in decisions] == [True, False, False, False, False, True]
    assert [int(decision.cause) for decision in decisions] == [
        CAUSE_CLASSIFIED, CAUSE_VIEW_LOST, CAUSE_VIEW_LOST, CAUSE_UNPAIRED, CAUSE_UNPAIRED,
        CAUSE_CLASSIFIED]
