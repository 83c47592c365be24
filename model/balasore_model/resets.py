# Domain reset events

from dataclasses import dataclass

DOMAINS = ("cam_a", "cam_b", "sram", "core", "rx")
CAMERA_DOMAINS = ("cam_a", "cam_b")

# Edge window of a reset, in core cycles after its line's trigger
EDGE_WINDOW = 3_000

# Latencies from a trigger to the core, in core cycles
RECORD_EARLIEST = 4_200
LINE_WRITTEN_EARLIEST = 4_200
LINE_WRITTEN_LATEST = 3_600
MARKER_LATEST = 12_600
INTAKE_CYCLES = 4
STEP_JOB_CYCLES = 170
STEP_CLOSING_CYCLES = 340

# Unit bounds, in core cycles
CUT_SHORTEST = 4_146
CUT_FULL = 6_554
CLASSIFY_SHORTEST = 17_000
ADMISSION_CYCLES = 300
HANDOVER_CYCLES = 200
CLASSIFIED_COMMAND_WAIT = 981
COMMAND_FRAME = 684
LINE_FRAME = 264
FLAG_CYCLES = 32
RESULT_DRAIN = 2_400
BACKLOG_RECORD_CYCLES = STEP_JOB_CYCLES + INTAKE_CYCLES


class ResetError(ValueError):
    """A reset that the model cannot predict, with the reason."""


@dataclass(frozen=True)
class Reset:
    domain: str
    at: int
    lines: int
    relock: int = 0

    def __post_init__(self):
        if self.domain == "host":
            raise ResetError("the host domain is reset only at power on")
        if self.domain not in DOMAINS:
            raise ResetError(f"no domain {self.domain!r}, the domains are {', '.join(DOMAINS)}")
        if int(self.lines) < 1:
            raise ResetError(f"{self.domain} reset at line {self.at} lasts {self.lines} lines")
        if int(self.relock) < 0:
            raise ResetError(f"{self.domain} reset at line {self.at} has a negative relock")

    @property
    def view(self):
        return CAMERA_DOMAINS.index(self.domain) if self.domain in CAMERA_DOMAINS else None

    @property
    def release(self):
        """Scene line in which the reset is released."""
        return self.at + self.lines

    @property
    def delivered(self):
        """First line a camera delivers after its domain reset."""
        return self.at + self.lines + self.relock

    @property
    def quiet_until(self):
        return self.delivered if self.view is not None else self.release

    def describe(self):
        return f"{self.domain} reset at line {self.at} for {self.lines} lines"


def parse_resets(items, relock=0):
    """Reset events from Reset objects or case entries {"domain", "at", "lines"}."""
    resets = []
    for item in items or ():
        if isinstance(item, Reset):
            resets.append(item)
            continue
        item = dict(item)
        domain = item.pop("domain", None)
        unknown = set(item) - {"at", "lines", "relock"}
        if unknown:
            raise ResetError(f"reset entry with unknown keys {sorted(unknown)}")
        if "at" not in item or "lines" not in item:
            raise ResetError("a reset entry needs domain, at and lines")
        default = relock if domain in CAMERA_DOMAINS else 0
        resets.append(Reset(domain, int(item["at"]), int(item["lines"]),
                            int(item.get("relock", default))))
    resets.sort(key=lambda reset: reset.at)

    # Keep each reset alone
    alone = [reset for reset in resets if reset.domain != "rx"]
    for before, after in zip(alone, alone[1:]):
        if after.at <= before.quiet_until:
            raise ResetError(f"{after.describe()} starts before {before.describe()} has ended")
    return resets


@dataclass
class Span:
    """Earliest and latest core time of an event."""
    low: int
    high: int

    def before(self, other):
        return self.high < other.low

    def after(self, other):
        return self.low > other.high


def edge(trigger, line):
    """Times at which a reset edge in the given line can fall."""
    start = trigger(line)
    return Span(start, start + EDGE_WINDOW)
