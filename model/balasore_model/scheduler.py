# Deadline scheduler

from dataclasses import dataclass

from .common import CAUSE_CLASSIFIED, CAUSE_LATE, DEADLINE, LINE_MODULUS


@dataclass
class Decision:
    cut: bool
    cause: int
    deadline: int
    decided: int
    cut_start: int = None
    cut_end: int = None
    finish: int = None


def trigger_function(trigger_time):
    """T(n) from a callable, a mapping or sequence, or a constant line period."""
    if callable(trigger_time):
        return trigger_time
    if isinstance(trigger_time, int):
        return lambda line: int(line) * trigger_time
    return lambda line: int(trigger_time[line])


class Scheduler:
    def __init__(self, cut_bound=7200, array_bound=18000, command_margin=1200,
                 deadline=DEADLINE):
        self.cut_bound = int(cut_bound)
        self.array_bound = int(array_bound)
        self.command_margin = int(command_margin)
        self.deadline = int(deadline)
        self.last_cut_end = None
        self.last_finish = None

    def clump_limit(self, window=8, line_period=4800):
        """Most objects ending on one line that all meet the deadline."""
        fixed = (window + 4) * line_period
        return (self.deadline - fixed - self.cut_bound - self.command_margin) // self.array_bound

    def admit(self, job, step_line, trigger_time):
        time = trigger_function(trigger_time)
        step_line = int(step_line)
        ready = int(time((step_line + 3) % LINE_MODULUS))
        deadline = int(time(job.last)) + self.deadline
        cause = getattr(job, "cause", CAUSE_CLASSIFIED)

        # Give a job that already has a cause its default at once
        if cause != CAUSE_CLASSIFIED:
            return Decision(False, cause, deadline, ready)

        # Project the cut and the classification
        cut_start = ready if self.last_cut_end is None else max(ready, self.last_cut_end)
        cut_end = cut_start + self.cut_bound
        finish = cut_end if self.last_finish is None else max(cut_end, self.last_finish)
        finish += self.array_bound
        if finish + self.command_margin > deadline:
            return Decision(False, CAUSE_LATE, deadline, ready, cut_start, cut_end, finish)
        self.last_cut_end = cut_end
        self.last_finish = finish
        return Decision(True, CAUSE_CLASSIFIED, deadline, ready, cut_start, cut_end, finish)
