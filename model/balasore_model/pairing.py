# View pairing

from dataclasses import dataclass

from .common import (CAUSE_QUEUE_FULL, CAUSE_UNPAIRED, CAUSE_VIEW_LOST, LINE_MODULUS, LINE_PIXELS,
                     flag_cause, line_difference, lowest_cause, unwrap_line)
from .records import ObjectRecord

MIRROR_Q4 = 16 * (LINE_PIXELS - 1)
LAG_LINES = 32


@dataclass
class Job:
    number: int
    step: int
    a: ObjectRecord = None
    b: ObjectRecord = None
    cause: int = 0
    flags: int = 0
    last: int = 0
    xmin: int = 0
    xmax: int = 0
    half_mask: int = 0

    @property
    def paired(self):
        return self.a is not None and self.b is not None

    @property
    def first(self):
        record = self.a if self.a is not None else self.b
        return record.first


def mirrored_columns(record):
    return LINE_PIXELS - 1 - record.xmax, LINE_PIXELS - 1 - record.xmin


def half_mask(xmin, xmax):
    mask = 0
    if xmin < LINE_PIXELS // 2:
        mask |= 1
    if xmax >= LINE_PIXELS // 2:
        mask |= 2
    return mask


class _Pending:
    __slots__ = ("record", "first", "last", "xmin", "xmax", "row_q4", "column_q4", "used")

    def __init__(self, record, first, last):
        self.record = record
        self.first = first
        self.last = last
        if record.view == 0:
            self.xmin, self.xmax = record.xmin, record.xmax
            self.column_q4 = record.cx_q4
        else:
            self.xmin, self.xmax = mirrored_columns(record)
            self.column_q4 = MIRROR_Q4 - record.cx_q4
        self.row_q4 = 16 * first + record.cy_q4
        self.used = False


class Pairing:
    def __init__(self, window=8):
        if not 0 <= int(window) <= 15:
            raise ValueError("the skew window is 0 to 15 lines")
        self.window = int(window)
        self.jobs_formed = 0
        self._anchor = None
        self._pending = {0: [], 1: []}
        self._progress = {0: None, 1: None}
        self._lost = {0: False, 1: False}
        self._passed = {0: None, 1: None}
        self._trigger = None
        self._triggers = 0
        self._processed = None

    def _unwrap(self, line):
        line = int(line) % LINE_MODULUS
        if self._anchor is None:
            self._anchor = line
            return line
        value = unwrap_line(line, self._anchor)
        self._anchor = max(self._anchor, value)
        return value

    def add(self, record, late=False):
        """Take a record. One that arrives after its step settles at the next one. Only a
        view that counted as lost at that step can send it, unless late is given."""
        view = int(record.view)
        last = self._unwrap(record.last)
        first = last - line_difference(record.last, record.first)
        item = _Pending(record, first, last)
        step = self._settle_step(view, last)
        passed = self._passed[view]
        if (self._processed is not None and step <= self._processed and not late
                and (passed is None or step > passed)):
            raise ValueError(f"record of view {view} ending on line {record.last} "
                             "arrived after the step that settles it")
        self._pending[view].append(item)

    def table_count(self, view):
        return sum(1 for item in self._pending[view] if not item.used)

    def overflow(self, record):
        """The job of a record that finds its view's table full."""
        last = self._unwrap(record.last)
        item = _Pending(record, last - line_difference(record.last, record.first), last)
        job = self._job(last, item if record.view == 0 else None, item if record.view else None,
                        CAUSE_QUEUE_FULL)
        return job

    def advance(self, view, line):
        value = self._unwrap(line)
        previous = self._progress[view]
        self._progress[view] = value if previous is None else max(previous, value)

    def set_lost(self, view, lost):
        self._lost[view] = bool(lost)

    def trigger(self, line):
        """Take the line number of the latest trigger."""
        self._trigger = self._unwrap(line)
        self._triggers += 1

    def lagging(self, view):
        """More than 32 lines behind the trigger, or without a marker after 32 triggers."""
        if self._trigger is None:
            return False
        progress = self._progress[view]
        if progress is None:
            return self._triggers > LAG_LINES
        return self._trigger - progress > LAG_LINES

    def lost(self, view):
        return self._lost[view] or self.lagging(view)

    def pending(self):
        """Records in the tables that no job has taken yet."""
        return sum(1 for view in (0, 1) for item in self._pending[view] if not item.used)

    def _settle_step(self, view, last):
        return last + self.window + 1 if view == 0 else last + 2 * self.window + 1

    def _completed(self):
        present = [self._progress[view] for view in (0, 1) if not self.lost(view)]
        if not present:
            present = [value for value in self._progress.values() if value is not None]
            return max(present) if present else None
        if any(value is None for value in present):
            return None
        return min(present)

    def settle(self):
        completed = self._completed()
        if completed is None:
            return []
        if self._processed is None:
            steps = [self._settle_step(view, item.last)
                     for view in (0, 1) for item in self._pending[view]]
            self._processed = min(steps + [completed]) - 1
        lost = [view for view in (0, 1) if self.lost(view)]
        jobs = []
        while self._processed < completed:
            self._processed += 1
            jobs += self._step(self._processed)
            for view in lost:
                self._passed[view] = self._processed
        return jobs

    def _step(self, step):
        window = self.window
        jobs = []
        candidates = self._pending[1]

        # Pair the view A records that settle on this step
        settling = [item for item in self._pending[0] if item.last <= step - window - 1]
        settling.sort(key=lambda item: (item.xmin, item.first, item.xmax))
        for item in settling:
            best = None
            best_key = None
            for other in candidates:
                if other.used or abs(other.last - item.last) > window:
                    continue
                lines = min(item.last, other.last) - max(item.first, other.first) + 1
                columns = min(item.xmax, other.xmax) - max(item.xmin, other.xmin) + 1
                if lines <= 0 or columns <= 0:
                    continue
                distance = (abs(item.column_q4 - other.column_q4)
                            + abs(item.row_q4 - other.row_q4))
                key = (-lines * columns, distance, other.xmin, other.first)
                if best_key is None or key < best_key:
                    best, best_key = other, key
            if best is not None:
                best.used = True
                jobs.append(self._job(step, item, best, 0))
            else:
                jobs.append(self._job(step, item, None, self._lone_cause(1)))
        self._pending[0] = [item for item in self._pending[0] if item.last > step - window - 1]

        # Release the view B records that can no longer pair
        expiring = [item for item in candidates
                    if not item.used and item.last <= step - 2 * window - 1]
        expiring.sort(key=lambda item: (item.xmin, item.first, item.xmax))
        for item in expiring:
            jobs.append(self._job(step, None, item, self._lone_cause(0)))
        self._pending[1] = [item for item in candidates
                            if not item.used and item.last > step - 2 * window - 1]
        return jobs

    def _lone_cause(self, other_view):
        return CAUSE_VIEW_LOST if self.lost(other_view) else CAUSE_UNPAIRED

    def _job(self, step, a_item, b_item, cause):
        a = a_item.record if a_item is not None else None
        b = b_item.record if b_item is not None else None
        flags = (a.flags if a is not None else 0) | (b.flags if b is not None else 0)
        anchor = a_item if a_item is not None else b_item
        job = Job(number=self.jobs_formed, step=step % LINE_MODULUS, a=a, b=b,
                  cause=lowest_cause(cause, flag_cause(flags)), flags=flags,
                  last=anchor.last % LINE_MODULUS, xmin=anchor.xmin, xmax=anchor.xmax,
                  half_mask=half_mask(anchor.xmin, anchor.xmax))
        self.jobs_formed += 1
        return job
