"""STATUS register, commands and CLEAR"""

from .config import BEAMS

# COMMAND bits
APPLY = 0x1
START = 0x2
CLEAR = 0x4
COMMAND_BITS = 0x7

# STATUS fields, four bits each, bit b for lane or beam b
RUNNING = 0
DISCARD = 4
FORMAT_ERROR = 8
SPAN_ERROR = 12
APPLY_PENDING = 16
SATURATED = 20
STICKY = {"format": FORMAT_ERROR, "span": SPAN_ERROR, "saturated": SATURATED}
STICKY_MASK = 0x00F0FF00

# Core cycles after the synchronized release in which a core-side access gets ERROR
RESET_WINDOW = 15

# Core cycles from the core taking a CLEAR to the lanes taking it
LANE_CLEAR_DELAY = 2

RELEASES = ("1.2", "1.3")


def command_action(value, release="1.3"):
    """Return the command that a COMMAND write of value carries out, or None for ERROR by its bits.

    Release 1.3 takes exactly one of bits 0 to 2. Release 1.2 takes APPLY
    or START alone, ignores bit 2 and refuses 0x4. Bits 31 to 3 are ignored
    in both.
    """
    if release not in RELEASES:
        raise ValueError(f"release {release} is not one of {RELEASES}")
    bits = value & COMMAND_BITS
    if release == "1.2":
        apply, start = bool(bits & APPLY), bool(bits & START)
        if apply == start:
            return None
        return APPLY if apply else START
    return bits if bits in (APPLY, START, CLEAR) else None


def lane_command_actions(value, release="1.3"):
    """Return the set of commands that a write of value to lane register 0x002 carries out.

    The lane leaves the exactly-one rule to the top and carries out the
    command of each bit that is set, CLEAR from release 1.3 only.
    """
    if release not in RELEASES:
        raise ValueError(f"release {release} is not one of {RELEASES}")
    bits = (APPLY, START) if release == "1.2" else (APPLY, START, CLEAR)
    return {bit for bit in bits if value & bit}


def sticky_bits(format_error=(), span_error=(), saturated=()):
    """Pack per-lane and per-beam flags (sequences of four booleans) into STATUS bits."""
    word = 0
    for field, flags in ((FORMAT_ERROR, format_error), (SPAN_ERROR, span_error), (SATURATED, saturated)):
        for beam, flag in enumerate(flags):
            word |= int(bool(flag)) << (field + beam)
    return word


class StickyStatus:
    """Sticky STATUS bits of the top on a timeline of core cycles.

    Events and commands are given with the core cycle in which they act.
    A clear that acts in cycle c clears every event before c, and an event
    in cycle c itself keeps its bit. A core reset clears everything, and a
    core-side access gets ERROR from the reset's assertion until
    RESET_WINDOW cycles after its synchronized release.
    """

    def __init__(self, release="1.3"):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {RELEASES}")
        self.release = release
        self.events = {kind: [[] for _ in range(BEAMS)] for kind in STICKY}
        self.clears = {kind: [] for kind in STICKY}
        self.resets = []
        self.releases = []

    def event(self, kind, beam, cycle):
        """Record a format, span or saturated event of a lane or beam."""
        if self.in_reset(cycle):
            return
        self.events[kind][beam].append(cycle)

    def core_reset(self, cycle):
        self.resets.append(cycle)

    def core_release(self, cycle):
        """Record the synchronized release of the core reset."""
        self.releases.append(cycle)

    def in_reset(self, cycle):
        asserted = [reset for reset in self.resets if reset <= cycle]
        if not asserted:
            return False
        return not any(release > asserted[-1] and release <= cycle for release in self.releases)

    def refuses(self, cycle):
        """Tell whether a core-side access that the core takes in cycle gets ERROR by the reset rule."""
        if self.in_reset(cycle):
            return True
        released = [release for release in self.releases if release <= cycle]
        return bool(released) and cycle - released[-1] < RESET_WINDOW

    def command(self, value, cycle, refused=False):
        """Carry out a COMMAND write that the core takes in cycle.

        refused tells the APPLY or START rule (pending apply, lane running).
        Returns (error, action), where action is APPLY, START, CLEAR or None.
        """
        action = command_action(value, self.release)
        if action is None or self.refuses(cycle) or (refused and action != CLEAR):
            return True, None
        if action == CLEAR:
            self.clears["saturated"].append(cycle)
            self.clears["format"].append(cycle + LANE_CLEAR_DELAY)
            self.clears["span"].append(cycle + LANE_CLEAR_DELAY)
        return False, action

    def bit(self, kind, beam, cycle):
        """Return one sticky bit as a STATUS read taken in cycle shows it."""
        since = max([reset for reset in self.resets if reset <= cycle], default=None)
        cleared = max([clear for clear in self.clears[kind] if clear <= cycle], default=None)
        for event in self.events[kind][beam]:
            if event > cycle:
                continue
            if since is not None and event <= since:
                continue
            if cleared is not None and event < cleared:
                continue
            return True
        return False

    def read(self, cycle):
        """Return the sticky bits of a STATUS read taken in cycle."""
        return sticky_bits(*([self.bit(kind, beam, cycle) for beam in range(BEAMS)] for kind in STICKY))
