# Whole-chain reference run

import copy
import json
from dataclasses import dataclass, field
from pathlib import Path
from types import SimpleNamespace

import numpy as np

from . import flatfield, threshold
from .common import (CAUSE_ABORTED, CAUSE_CLASSIFIED, CAUSE_LATE, CAUSE_LINE_STORE, CAUSE_NAMES,
                     CAUSE_UNPAIRED, CAUSE_VIEW_LOST, DEADLINE, LINE_MODULUS,
                     LINE_PERIOD, LINE_PIXELS, RING_SLOTS, line_difference)
from .cutter import cut_patch
from .labeler import Labeler
from .linestore import LineStore
from .pairing import Pairing
from .records import (MESSAGE_ABORT, MESSAGE_LINE_DONE, MESSAGE_OBJECT, ObjectRecord,
                      pack_message)
from .resets import (ADMISSION_CYCLES, BACKLOG_RECORD_CYCLES, CLASSIFIED_COMMAND_WAIT,
                     CLASSIFY_SHORTEST, COMMAND_FRAME, CUT_FULL, CUT_SHORTEST, FLAG_CYCLES, HANDOVER_CYCLES,
                     INTAKE_CYCLES, LINE_FRAME, LINE_WRITTEN_EARLIEST, LINE_WRITTEN_LATEST, MARKER_LATEST, RECORD_EARLIEST, RESULT_DRAIN,
                     STEP_CLOSING_CYCLES, STEP_JOB_CYCLES, ResetError, Span, edge, parse_resets)
from .scene import BAD, GOOD, LOST, MISSING
from .scheduler import Decision, Scheduler

REPOSITORY = Path(__file__).resolve().parents[2]
NETWORK_DIRECTORY = REPOSITORY / "tests" / "cases" / "network"


@dataclass
class Config:
    window: int = 8
    min_area: int = 16
    thresholds: tuple = (48, 48)
    backgrounds: tuple = None
    windows: tuple = ((0, LINE_PIXELS - 1), (0, LINE_PIXELS - 1))
    coefficients: tuple = None
    cut_bound: int = 7200
    array_bound: int = 18000
    command_margin: int = 1200
    deadline: int = DEADLINE
    line_period: int = LINE_PERIOD
    valve_table: tuple = (0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18)
    default_action: int = 0x0F
    network: object = NETWORK_DIRECTORY


@dataclass
class ValveCommand:
    number: int
    action: int
    half_mask: int
    xmin: int
    xmax: int
    first: int
    last: int

    @property
    def object_id(self):
        return self.number % (1 << 16)

    def payload(self):
        """COMMAND payload bytes as one little-endian integer."""
        return (self.object_id | (self.action << 16) | (self.half_mask << 24)
                | (self.xmin << 32) | (self.xmax << 48) | (self.first << 64)
                | (self.last << 88))


@dataclass
class JobResult:
    job: object
    decision: object
    cause: int
    patch: np.ndarray = field(default=None, repr=False)
    scores: np.ndarray = None
    class_index: int = None
    command: ValveCommand = None
    epoch: int = 0
    decided: bool = True
    command_sent: bool = True
    result_sent: bool = True
    line_store_views: tuple = ()
    cut_span: tuple = field(default=None, repr=False)
    timing: object = field(default=None, repr=False)

    @property
    def action(self):
        return self.command.action


class SceneResult:
    def __init__(self, scene, config):
        self.scene = scene
        self.config = config
        self.channel = {0: [], 1: []}
        self.records = {0: [], 1: []}
        self.discarded = {0: [], 1: []}
        self.formed = []
        self.noise = {0: 0, 1: 0}
        self.resets = []
        self.reset_outcomes = []
        self.lost_objects = 0
        self.counters = {}
        self.unsettled = 0

    @property
    def jobs(self):
        """Jobs whose result record reaches the host, in the order they were formed."""
        return [result for result in self.formed if result.result_sent]

    @property
    def patches(self):
        return [result.patch for result in self.jobs if result.patch is not None]

    @property
    def scores(self):
        return [result.scores for result in self.jobs if result.scores is not None]

    @property
    def commands(self):
        return [result.command for result in self.jobs]

    def cause_counts(self):
        """The cause counters: every job whose action was decided."""
        counts = [0] * len(CAUSE_NAMES)
        for result in self.formed:
            if result.decided:
                counts[result.cause] += 1
        return dict(zip(CAUSE_NAMES, counts))

    def largest_wait(self):
        """Largest projected finish plus command margin, after the deadline's line."""
        waits = [result.decision.finish + self.config.command_margin
                 - (result.decision.deadline - self.config.deadline)
                 for result in self.jobs if result.decision.cut]
        return max(waits) if waits else None

    def summary(self):
        jobs = self.jobs
        return {
            "title": self.scene.title,
            "lines": self.scene.lines,
            "objects": len(self.scene.objects),
            "records": [len(self.records[0]), len(self.records[1])],
            "noise": [self.noise[0], self.noise[1]],
            "discarded": [len(self.discarded[0]), len(self.discarded[1])],
            "jobs": len(jobs),
            "paired": sum(1 for result in jobs if result.job.paired),
            "classified": sum(1 for result in jobs if result.scores is not None),
            "causes": self.cause_counts(),
            "largest_wait_cycles": self.largest_wait(),
            "lost_objects": self.lost_objects,
            "no_command": [index for index, result in enumerate(jobs) if not result.command_sent],
            "counters": self.counters,
            "resets": self.reset_outcomes,
            "unsettled": self.unsettled,
        }

    def write_expected(self, directory):
        write_expected(self, directory)


# Line timing

def trigger_times(scene, config):
    origin = scene.first_line

    def time(line):
        return line_difference(line, origin) * config.line_period

    return time


class _StoredLines:
    """An object's rows as read back from the line store."""

    def __init__(self, store, record):
        self.store = store
        self.record = record

    def __getitem__(self, row):
        slot = (self.record.first_slot + row) % RING_SLOTS
        return self.store.read_line(slot, self.record.view)

    def missing(self):
        for row in range(self.record.height):
            slot = (self.record.first_slot + row) % RING_SLOTS
            line = (self.record.first + row) % LINE_MODULUS
            if not self.store.holds(slot, self.record.view, line):
                return True
        return False


# Reset plan

class _Epoch:
    """The core domain between two core resets."""

    def __init__(self, config, number, lost, reset=None):
        self.number = number
        self.reset = reset
        self.pairing = Pairing(config.window)
        self.scheduler = Scheduler(config.cut_bound, config.array_bound, config.command_margin,
                                   config.deadline)
        self.held_from = reset.release + 1 if reset is not None else None
        self.settle_from = reset.release if reset is not None else None
        self.results = []
        self.admitted = []
        self.records = 0
        self.records_at_release = 0
        self.step_jobs = {}
        self.pending_at_reset = 0
        for view in (0, 1):
            if lost[view]:
                self.pairing.set_lost(view, True)


class _ResetPlan:
    def __init__(self, scene, config, resets):
        self.scene = scene
        self.config = config
        self.resets = resets
        self.period = config.line_period
        self.cameras = [reset for reset in resets if reset.view is not None]
        self.srams = [reset for reset in resets if reset.domain == "sram"]
        self.cores = [reset for reset in resets if reset.domain == "core"]
        self.dropped = [0, 0]
        self.cut_lines = [0, 0]
        self.restarts = {}
        for reset in resets:
            if reset.at < 4 or reset.quiet_until + 1 > scene.lines:
                raise ResetError(f"{reset.describe()} does not fit the scene's {scene.lines} lines "
                                 "with four lines before it and one after")
        for reset in self.cameras:
            self._check_relock_band(reset)

    def trigger(self, index):
        return index * self.period

    def index(self, line):
        return line_difference(line, self.scene.first_line)

    # Camera and line store

    def camera_lost(self, view, index):
        return any(reset.view == view and reset.at - 1 <= index < reset.delivered
                   for reset in self.cameras)

    def stored(self, index):
        return not any(reset.at - 1 <= index < reset.release for reset in self.srams)

    def count_line(self, view, index):
        """Count a delivered line that an sram reset cuts or drops."""
        for reset in self.srams:
            if index == reset.at - 1:
                self.cut_lines[view] += 1
            elif reset.at <= index < reset.release:
                self.dropped[view] += 1

    def note_committed(self, view, index):
        """Remember the first line each run starts with after a reset."""
        for reset in self.srams + [item for item in self.cameras if item.view == view]:
            start = reset.release if reset.domain == "sram" else reset.delivered
            if (reset, view) not in self.restarts and index >= start:
                self.restarts[(reset, view)] = index

    def _check_relock_band(self, reset):
        view = reset.view
        for index in range(reset.release, reset.delivered + 1):
            if self.scene.line_state(view, index) == LOST:
                continue
            columns, _ = self.scene.object_pixels(view, index)
            if columns.size:
                raise ResetError(f"{reset.describe()}: view {'AB'[view]} has object pixels on line "
                                 f"{index}, from the release to the first delivered line "
                                 f"{reset.delivered}, and the receiver may relock on any of them")

    # Record arrival

    def check_record(self, view, record):
        last = self.index(record.last)
        for reset in self.cores:
            if reset.at - 3 <= last <= reset.at - 2:
                raise ResetError(f"{reset.describe()}: a record of view {'AB'[view]} ends on line "
                                 f"{last}, whose record may reach the core before or after the reset")
        for reset in self.cameras:
            if reset.view == view and last == reset.at - 3:
                raise ResetError(f"{reset.describe()}: a record ends on line {last}, which the "
                                 "labeler may or may not complete before the reset")

    # Cut timing

    def cut_outcome(self, job, start, end):
        """ABORTED, the views that fail their line check, or neither."""
        failing = set()
        for reset in self.srams:
            assertion = edge(self.trigger, reset.at)
            release = edge(self.trigger, reset.release)
            if end.high < assertion.low:
                continue
            if start.low > release.high:
                for record in (job.a, job.b):
                    if record is not None:
                        restart = self.restarts.get((reset, record.view))
                        if restart is None or self.index(record.first) < restart:
                            failing.add(record.view)
                continue
            if start.high < release.low and end.low > assertion.high:
                return CAUSE_ABORTED, ()
            raise ResetError(f"{reset.describe()}: the cut of job {job.number} (step "
                             f"{self.index(job.step)}) may or may not overlap the reset")
        for reset in self.cameras:
            record = job.a if reset.view == 0 else job.b
            if record is None:
                continue
            restart = self.restarts.get((reset, reset.view))
            if restart is None:
                restart = reset.delivered
            if self.index(record.first) >= restart:
                continue
            commit = Span(self.trigger(restart) + LINE_WRITTEN_EARLIEST,
                          self.trigger(restart + 1) + LINE_WRITTEN_LATEST)
            if start.high < commit.low:
                continue
            if start.low > commit.high:
                failing.add(reset.view)
                continue
            raise ResetError(f"{reset.describe()}: the cut of job {job.number} may start before or "
                             f"after view {'AB'[reset.view]}'s run restarts at line {restart}")
        return None, tuple(sorted(failing))

    # Lone jobs at steps whose loss state depends on the edge

    def check_lone_jobs(self, results):
        for reset in self.cameras:
            steps = {reset.at - 2} | set(range(reset.release, reset.delivered + 1))
            for result in results:
                job = result.job
                if job.paired or self.index(job.step) not in steps:
                    continue
                other = 1 if job.a is not None else 0
                if other == reset.view and job.cause in (CAUSE_UNPAIRED, CAUSE_VIEW_LOST):
                    raise ResetError(f"{reset.describe()}: job {job.number} of step "
                                     f"{self.index(job.step)} has no record of view "
                                     f"{'AB'[other]}, and whether that view was lost at the step "
                                     "depends on where in its line the edge fell")

    def check_step_before(self, reset, epoch, lost):
        """Refuse a core reset whose line a - 2 settles a step, which may form before or after it."""
        trial = copy.deepcopy(epoch.pairing)
        line = self.scene.line_number(reset.at - 2)
        for view in (0, 1):
            if not lost[view]:
                trial.advance(view, line)
        if trial.settle():
            raise ResetError(f"{reset.describe()}: step {reset.at - 2} forms jobs, and its LINE_DONE "
                             "markers may reach the core before or after the reset")

    # Core reset outcome

    def close_epoch(self, epoch, following, result):
        """Decide, for each job of an epoch that a core reset ends, what the host and links see."""
        reset = following
        assertion = edge(self.trigger, reset.at)
        timings = [self._timing(epoch, item) for item in epoch.results]
        self._command_spans(epoch.results, timings)
        lost = epoch.pending_at_reset
        for item, timing in zip(epoch.results, timings):
            name = f"job {item.job.number} of step {self.index(item.job.step)}"
            if not timing.formed.before(assertion):
                raise ResetError(f"{reset.describe()}: {name} may form before or after the reset")
            if timing.decided.before(assertion):
                item.decided = True
            elif timing.decided.after(assertion):
                item.decided = False
            else:
                raise ResetError(f"{reset.describe()}: {name} may be decided before or after the reset")
            if Span(timing.command.low, timing.command.high + COMMAND_FRAME).before(assertion):
                item.command_sent = True
            elif timing.command.after(assertion):
                item.command_sent = False
            else:
                raise ResetError(f"{reset.describe()}: the command of {name} may be on the link "
                                 "when the reset arrives")
            if item.decided and not timing.result.before(assertion):
                raise ResetError(f"{reset.describe()}: the result record of {name} may still be "
                                 "on its way to the host")
            item.result_sent = item.decided
            item.timing = timing
            lost += 0 if item.command_sent else 1
        result.lost_objects += lost
        return lost

    def _timing(self, epoch, item):
        job = item.job
        step = self.index(job.step)
        ready = self.trigger(step + 3)
        jobs_in_step = epoch.step_jobs.get(step, 1)
        formed = Span(self.trigger(step) + self.period + RECORD_EARLIEST,
                      self.trigger(step) + MARKER_LATEST + STEP_JOB_CYCLES * jobs_in_step
                      + STEP_CLOSING_CYCLES + INTAKE_CYCLES * jobs_in_step * 2)

        # Wait behind earlier jobs that still wait for their trigger
        waiting = [self.trigger(self.index(other.job.step) + 3)
                   for other in epoch.results[:epoch.results.index(item)]
                   if other.job.cause == CAUSE_CLASSIFIED]
        admitted = max([formed.high] + waiting) + ADMISSION_CYCLES
        decision = item.decision
        if decision.cut:
            start, end = item.cut_span
            if item.cause == CAUSE_CLASSIFIED:
                decided = Span(ready + CUT_FULL + CLASSIFY_SHORTEST, decision.finish)
            elif item.cause == CAUSE_ABORTED:
                decided = Span(start.low, max(start.high, end.high) + ADMISSION_CYCLES)
            else:
                decided = Span(ready, end.high)
        elif job.cause != CAUSE_CLASSIFIED:
            decided = Span(formed.low, admitted)
        else:
            decided = Span(ready, max(admitted, ready + ADMISSION_CYCLES))
        return SimpleNamespace(formed=formed, decided=decided, command=None,
                               result=Span(decided.low, decided.high + RESULT_DRAIN))

    def _command_spans(self, results, timings):
        for item, timing in zip(results, timings):
            if item.scores is not None:
                timing.command = Span(timing.decided.low, timing.decided.high + CLASSIFIED_COMMAND_WAIT)
                continue
            ahead = 0
            for other, other_timing in zip(results, timings):
                if other is item or not other.job.half_mask & item.job.half_mask:
                    continue
                if (other_timing.decided.high >= timing.decided.low - 2 * self.period
                        and other_timing.decided.low <= timing.decided.high):
                    ahead += 1
            sending = COMMAND_FRAME * (ahead + 1)
            lines = 2 + sending // self.period
            timing.command = Span(timing.decided.low,
                                  timing.decided.high + FLAG_CYCLES + sending + LINE_FRAME * lines)

    def check_backlog(self, epoch):
        """Refuse a job after a core reset that forms after the trigger its admission waits for."""
        reset = epoch.reset
        release = edge(self.trigger, reset.release)
        backlog = release.high + BACKLOG_RECORD_CYCLES * epoch.records_at_release + STEP_CLOSING_CYCLES
        for item in epoch.results:
            step = self.index(item.job.step)
            if item.decision.deadline and item.job.cause == CAUSE_CLASSIFIED \
                    and self.trigger(step + 3) < backlog:
                raise ResetError(f"{reset.describe()}: job {item.job.number} of step {step} forms "
                                 "from the records held back by the reset after its line "
                                 f"{step + 3} trigger")


def run_scene(scene, config=None, resets=None):
    config = config or Config()
    backgrounds = config.backgrounds or scene.backgrounds
    coefficients = config.coefficients or (scene.coefficients(0), scene.coefficients(1))
    network = _network(config.network)
    time = trigger_times(scene, config)
    resets = parse_resets(getattr(scene, "resets", ()) if resets is None else resets)
    plan = _ResetPlan(scene, config, resets)

    labelers = [Labeler(view, config.min_area) for view in (0, 1)]
    store = LineStore()
    result = SceneResult(scene, config)
    result.resets = resets
    lost = [False, False]
    epoch = _Epoch(config, 0, lost)
    epochs = [epoch]
    core_starts = {reset.at - 2: reset for reset in plan.cores}
    counted = {0: 0, 1: 0}
    noise_base = {0: 0, 1: 0}

    for index in range(scene.lines):
        line = scene.line_number(index)
        slot = scene.slot(index)

        # Close the epoch that a core reset ends
        if index in core_starts:
            reset = core_starts[index]
            plan.check_step_before(reset, epoch, lost)
            epoch.pending_at_reset = epoch.pairing.pending()
            epoch = _Epoch(config, epoch.number + 1, lost, reset)
            epochs.append(epoch)

        for view in (0, 1):
            state = scene.line_state(view, index)
            if state != LOST and plan.camera_lost(view, index):
                state = LOST

            # Drop the open objects when the domain is lost
            if state == LOST:
                if not lost[view]:
                    lost[view] = True
                    result.discarded[view] += labelers[view].lose()
                    result.channel[view].append((MESSAGE_ABORT, line, None))
                    epoch.pairing.set_lost(view, True)
                store.invalidate(slot, view)
                continue
            if lost[view]:
                labelers[view].release()
                if any(reset.view == view and reset.delivered == index for reset in plan.cameras):
                    counted[view] = 0
                    noise_base[view] = labelers[view].noise_count

            # Correct, store and label a good line
            mask = None
            if state == GOOD:
                corrected = flatfield.correct(scene.raw_line(view, index), coefficients[view])
                plan.count_line(view, index)
                if plan.stored(index):
                    store.write(slot, view, line, corrected)
                    plan.note_committed(view, index)
                else:
                    store.invalidate(slot, view)
                mask = threshold.object_mask(corrected, backgrounds[view],
                                             config.thresholds[view], config.windows[view])
            else:
                store.invalidate(slot, view)
            if state == MISSING:
                continue
            records = labelers[view].push_line(line, slot, mask)
            for record in records:
                plan.check_record(view, record)
                epoch.pairing.add(record)
                epoch.records += 1
                counted[view] += 1
                result.records[view].append(record)
                result.channel[view].append((MESSAGE_OBJECT, record.last, record))
            result.channel[view].append((MESSAGE_LINE_DONE, line, None))
            if lost[view]:
                lost[view] = False
                epoch.pairing.set_lost(view, False)
            epoch.pairing.advance(view, line)

        # Hold the core's work until the reset is released
        if epoch.settle_from is not None and index < epoch.settle_from:
            continue
        if epoch.settle_from == index:
            epoch.records_at_release = epoch.records

        # Settle, admit and run the jobs of this step
        # Judge each view's lag against the next line's trigger, which normally comes
        # before this line's markers reach the core.
        epoch.pairing.trigger(line + 1)
        jobs = epoch.pairing.settle()
        for job in jobs:
            step = plan.index(job.step)
            epoch.step_jobs[step] = epoch.step_jobs.get(step, 0) + 1
        for job in jobs:
            epoch.results.append(_run_job(job, epoch, plan, time, store, network, config))

    # Decide what each core reset leaves of its epoch
    for before, after in zip(epochs, epochs[1:]):
        lost_count = plan.close_epoch(before, after.reset, result)
        plan.check_backlog(after)
        result.reset_outcomes.append(_reset_outcome(after.reset, plan, lost_count))
    for number, item in enumerate(epochs):
        plan.check_lone_jobs(item.results)
        for outcome in item.results:
            outcome.epoch = number
            result.formed.append(outcome)
    for reset in resets:
        if reset.domain != "core":
            result.reset_outcomes.append(_reset_outcome(reset, plan, 0))
    result.reset_outcomes.sort(key=lambda entry: entry["at"])

    result.unsettled = epoch.pairing.pending()
    result.noise = {view: labelers[view].noise_count for view in (0, 1)}
    result.counters = _counters(result, plan, counted,
                                {view: labelers[view].noise_count - noise_base[view] for view in (0, 1)})
    return result


def _reset_outcome(reset, plan, lost_count):
    entry = {"domain": reset.domain, "at": reset.at, "lines": reset.lines}
    if reset.view is not None:
        entry["relock"] = reset.relock
        entry["lost_lines"] = [reset.at - 1, reset.delivered - 1]
    if reset.domain == "sram":
        entry["lost_lines"] = [reset.at - 1, reset.release - 1]
    if reset.domain == "core":
        entry["lost_objects"] = lost_count
        entry["first_held_trigger"] = reset.release + 1
    return entry


def _counters(result, plan, counted, noise):
    formed = result.formed
    decided = [item for item in formed if item.decided]
    aborted = sum(1 for item in decided if item.cause == CAUSE_ABORTED)
    return {
        "LOST_OBJECTS": result.lost_objects,
        "RESULT_DROPPED": 0,
        "CLASSIFIER_JOBS": sum(1 for item in decided if item.scores is not None),
        "CUTTER_ABORTED": [aborted, aborted],
        "CUTTER_LINE_STORE": [sum(1 for item in decided if view in item.line_store_views)
                              for view in (0, 1)],
        "LINE_WRITER_DROPPED": list(plan.dropped),
        "LINE_WRITER_ABORTED": list(plan.cut_lines),
        "RECORDS_SINCE_RESET": [counted[0], counted[1]],
        "NOISE_SINCE_RESET": [noise[0], noise[1]],
        "COMMANDS_LINK0": sum(1 for item in formed if item.command_sent and item.job.half_mask & 1),
        "COMMANDS_LINK1": sum(1 for item in formed if item.command_sent and item.job.half_mask & 2),
    }


def _network(setting):
    if setting is None:
        return None
    if isinstance(setting, (str, Path)):
        from .network import Network
        return Network.load(setting)
    return setting


def _admit(job, epoch, plan, time):
    """Admission, with the trigger times that a core reset took away."""
    ready = int(time((job.step + 3) % LINE_MODULUS))
    if epoch.held_from is not None:
        last = plan.index(job.last)
        if last < epoch.held_from:
            cause = job.cause if job.cause != CAUSE_CLASSIFIED else CAUSE_LATE
            return Decision(False, cause, 0, ready)
        if job.cause == CAUSE_CLASSIFIED and plan.index(job.step) + 3 < epoch.held_from:
            deadline = int(time(job.last)) + epoch.scheduler.deadline
            return Decision(False, CAUSE_LATE, deadline, ready)
    return epoch.scheduler.admit(job, job.step, time)


def _cut_span(epoch, plan, decision, step, shortest):
    """Earliest and latest start and end of a job's cut."""
    finishes = [item.finish for item in epoch.admitted]
    start_high = decision.cut_start
    if len(finishes) >= 2:
        start_high = max(start_high, finishes[-2])
    end_high = decision.cut_end
    if finishes:
        end_high = max(end_high, finishes[-1])
    start = Span(plan.trigger(step + 3), start_high + HANDOVER_CYCLES)
    return start, Span(start.low + shortest, end_high)


def _run_job(job, epoch, plan, time, store, network, config):
    decision = _admit(job, epoch, plan, time)
    outcome = JobResult(job, decision, decision.cause)

    if decision.cut:
        views = [_StoredLines(store, job.a), _StoredLines(store, job.b)]
        missing = {lines.record.view for lines in views if lines.missing()}

        # A view that fails its line check leaves the other to cut alone, and faster
        start, end = _cut_span(epoch, plan, decision, plan.index(job.step),
                               CUT_SHORTEST if missing else CUT_FULL)
        epoch.admitted.append(decision)
        outcome.cut_span = (start, end)
        cause, failing = plan.cut_outcome(job, start, end)
        failing = set(failing) | missing
        if cause is not None:
            outcome.cause = cause
        elif failing:
            outcome.cause = CAUSE_LINE_STORE
            outcome.line_store_views = tuple(sorted(failing))
        else:
            outcome.patch = np.concatenate([cut_patch(lines.record, lines) for lines in views])
            if network is not None:
                outcome.scores = network.run(outcome.patch)
                outcome.class_index = int(np.argmax(outcome.scores))

    if outcome.class_index is not None:
        action = config.valve_table[outcome.class_index]
    else:
        action = config.default_action
    outcome.command = ValveCommand(job.number, action, job.half_mask, job.xmin, job.xmax,
                                   job.first, job.last)
    return outcome


# Expected outputs

def _write_lines(path, header, items):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for item in items:
            handle.write(item)
            handle.write("\n")


def _hex(value, bits):
    return format(int(value) % (1 << bits), f"0{(bits + 3) // 4}x")


def _pixel(color):
    return int(color[0]) | (int(color[1]) << 8) | (int(color[2]) << 16)


CAMERA_LINE, CAMERA_BAD, CAMERA_MISSING, CAMERA_LOST, CAMERA_END = range(5)
CAMERA_STATES = {GOOD: CAMERA_LINE, BAD: CAMERA_BAD, MISSING: CAMERA_MISSING, LOST: CAMERA_LOST}


def camera_items(scene, view):
    """Sparse camera stimulus: a control word per line, then its object pixels."""
    for index in range(scene.lines):
        state = scene.line_state(view, index)
        line = scene.line_number(index)
        yield _hex((CAMERA_STATES[state] << 32) | line, 36)
        if state != GOOD:
            continue
        raw = scene.raw_line(view, index)
        background = scene.background_line(view)
        for x in np.flatnonzero((raw != background).any(axis=1)).tolist():
            yield _hex((1 << 35) | (x << 24) | _pixel(raw[x]), 36)
    yield _hex((CAMERA_END << 32) | scene.line_number(scene.lines), 36)


def settings_items(scene, config, backgrounds):
    values = [
        (scene.first_line, 24), (scene.first_slot, 10), (scene.lines, 24),
        (config.window, 4), (config.min_area, 20),
        (config.thresholds[0], 10), (config.thresholds[1], 10),
        (_pixel(backgrounds[0]), 24), (_pixel(backgrounds[1]), 24),
        (config.windows[0][0], 11), (config.windows[0][1], 11),
        (config.windows[1][0], 11), (config.windows[1][1], 11),
        (config.cut_bound, 32), (config.array_bound, 32), (config.command_margin, 32),
        (config.line_period, 32), (config.default_action, 8),
    ] + [(action, 8) for action in config.valve_table]
    return [_hex(value, 32) for value, _ in values]


def job_item(result):
    job = result.job
    decision = result.decision
    value = 0

    def put(field_value, bits):
        nonlocal value
        value = (value << bits) | (int(field_value) % (1 << bits))

    put(job.number, 32)
    put(job.step, 24)
    put(result.cause, 4)
    put(15 if result.class_index is None else result.class_index, 4)
    put(result.command.action, 8)
    put(job.half_mask, 2)
    put(job.flags, 8)
    put(job.a is not None, 1)
    put(job.b is not None, 1)
    for record in (job.a, job.b):
        record = record or ObjectRecord()
        put(record.first, 24)
        put(record.last if record.height else 0, 24)
        put(record.xmin, 11)
        put(record.xmax, 11)
    put(decision.deadline, 32)
    put(decision.cut_start or 0, 32)
    put(decision.finish or 0, 32)
    return _hex(value, JOB_BITS)


JOB_BITS = 32 + 24 + 4 + 4 + 8 + 2 + 8 + 2 + 2 * 70 + 96

# Result record to the host, 32-bit words
RESULT_TYPE = 0x01
RESULT_WORDS = 52
RECORD_WORDS = 15


def result_words(result):
    """One job's result record. The model cannot know the actual finish and the
    decision time, and writes 0 in those two words."""
    job = result.job
    decision = result.decision
    class_code = 15 if result.class_index is None else result.class_index
    scores = [0] * 8 if result.scores is None else [int(score) for score in result.scores]
    words = [
        (RESULT_TYPE << 16) | RESULT_WORDS,
        job.number,
        (result.cause | (class_code << 4) | (result.command.action << 8) | (job.half_mask << 16)
         | (int(job.a is not None) << 18) | (int(job.b is not None) << 19) | (job.flags << 20)),
        job.step,
        job.first,
        job.last,
        job.xmin | (job.xmax << 16),
        decision.deadline,
        decision.cut_start or 0,
        decision.finish or 0,
        0,
        0,
    ] + scores
    for record in (job.a, job.b):
        packed = record.pack() if record is not None else 0
        words.append(record.last if record is not None else 0)
        words += [(packed >> (32 * index)) & 0xFFFFFFFF for index in range(RECORD_WORDS)]
    return [int(word) % (1 << 32) for word in words]


def write_expected(result, directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    scene = result.scene
    config = result.config
    backgrounds = config.backgrounds or scene.backgrounds
    coefficients = config.coefficients or (scene.coefficients(0), scene.coefficients(1))
    origin = "generated by balasore_model.system.write_expected"
    names = ("a", "b")

    _write_lines(directory / "settings.hex", f"Settings, {origin}",
                 settings_items(scene, config, backgrounds))
    for view, name in enumerate(names):
        _write_lines(directory / f"coefficients_{name}.hex", f"Flat-field words, {origin}",
                     (_hex(word, 36) for word in coefficients[view]))
        _write_lines(directory / f"background_{name}.hex", f"Raw background line, {origin}",
                     (_hex(_pixel(pixel), 24) for pixel in scene.background_line(view)))
        _write_lines(directory / f"camera_{name}.hex", f"Camera stimulus, {origin}",
                     camera_items(scene, view))
        _write_lines(directory / f"channel_{name}.hex", f"Record channel, {origin}",
                     (_hex(pack_message(kind, line, record), 494)
                      for kind, line, record in result.channel[view]))

    _write_lines(directory / "jobs.hex", f"Jobs, {origin}",
                 (job_item(item) for item in result.jobs))
    _write_lines(directory / "commands.hex", f"Valve commands, {origin}",
                 (_hex(item.command.payload(), 112) for item in result.jobs))
    _write_lines(directory / "patches.hex", f"Patch bytes, {origin}",
                 (_hex(byte, 8) for item in result.jobs if item.patch is not None
                  for byte in item.patch.ravel().tolist()))
    _write_lines(directory / "results.hex", f"Result records, {origin}",
                 (_hex(word, 32) for item in result.jobs for word in result_words(item)))
    _write_lines(directory / "scores.hex", f"Class scores, {origin}",
                 (_hex(score, 32) for item in result.jobs if item.scores is not None
                  for score in item.scores.tolist()))

    with open(directory / "summary.json", "w") as handle:
        json.dump(result.summary(), handle, indent=2)
        handle.write("\n")
    with open(directory / "truth.json", "w") as handle:
        json.dump(scene.truth(), handle, indent=1)
        handle.write("\n")
