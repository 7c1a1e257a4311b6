import copy

TRACKS = 12
CONTEXTS = 4
BIN_MASK = 0x1F
PRESENCE_MASK = 0xFF

# Cycles counted from the cycle in which the unit takes the tap list
LOOP_START = 2


def loop_cycle(tap):
    """Cycle of the claim or open decision for a tap."""
    return LOOP_START + tap


def replace_cycle(count, tap):
    """Cycle of the second-pass step for a tap."""
    return LOOP_START + count + tap


def fit_list_cycle(bundled, count):
    """First cycle in which fit_list_valid is high."""
    if bundled:
        return 2 * count + 3
    return count + 1


def enable_by_tap(count, old, new, first_new):
    """Narrow gate enable seen by each tap when ASSOC_CTRL[4] changes during an association.

    Tap t prepares its gate flags in cycle 1 + t, so a register change that is first seen in cycle c reaches the
    taps from max(c - 1, 0) on. first_new at or above count leaves every tap with the old value.
    """
    return [old if tap < first_new else new for tap in range(count)]


def popcount(value):
    return bin(value).count("1")


class Track:
    __slots__ = ("valid", "delay", "presence")

    def __init__(self):
        self.valid = False
        self.delay = 0
        self.presence = 0


class Association:
    """Track registers of every context and the association rules."""

    def __init__(self, tracks=TRACKS, contexts=CONTEXTS, revision="A"):
        self.tracks = tracks
        self.revision = revision
        self.state = [[Track() for _ in range(tracks)] for _ in range(contexts)]

    def clear(self, context):
        for track in self.state[context]:
            track.valid = False

    def copy(self):
        return copy.deepcopy(self)

    def track_gate(self, gate, narrow_missed, track):
        # Revision B narrows the gate of a track that missed the latest occasion
        if self.revision == "B" and narrow_missed and not track.presence & 1:
            return min(gate, 1)
        return gate

    def associate(self, context, taps, gate, narrow_missed=0):
        """Bundled occasion: returns (fit_list, trace).

        narrow_missed is the narrow gate enable, ASSOC_CTRL[4], which revision A ignores. It is one value for the
        whole association or a list with the value that each tap saw (see enable_by_tap).
        """
        tracks = self.state[context]
        count = len(taps)
        assert count <= self.tracks
        if isinstance(narrow_missed, (list, tuple)):
            enable = list(narrow_missed)
            assert len(enable) == count
        else:
            enable = [narrow_missed] * count
        taken = [False] * self.tracks
        fresh = [False] * self.tracks
        new_delay = [0] * self.tracks
        tap_track = [None] * count
        trace = []

        # CLAIM LOOP
        for tap, bin_value in enumerate(taps):
            best = None
            best_distance = None
            for index, track in enumerate(tracks):
                if not track.valid or taken[index]:
                    continue
                distance = abs(bin_value - track.delay)
                if distance > self.track_gate(gate, enable[tap], track):
                    continue
                if best is None or distance < best_distance:
                    best = index
                    best_distance = distance
            kind = "claim"
            if best is None:
                kind = "open"
                for index, track in enumerate(tracks):
                    if not track.valid and not taken[index]:
                        best = index
                        break
            if best is None:
                continue
            taken[best] = True
            fresh[best] = kind == "open"
            new_delay[best] = bin_value
            tap_track[tap] = best
            trace.append((loop_cycle(tap), tap, best, kind))

        # SECOND PASS AND FIT LIST
        fit_list = []
        for tap, bin_value in enumerate(taps):
            if tap_track[tap] is None:
                best = None
                best_key = None
                for index, track in enumerate(tracks):
                    if not track.valid or taken[index]:
                        continue
                    key = popcount(track.presence & 0x7F)
                    if best is None or key < best_key:
                        best = index
                        best_key = key
                if best is not None:
                    taken[best] = True
                    fresh[best] = True
                    new_delay[best] = bin_value
                    tap_track[tap] = best
                    trace.append((replace_cycle(count, tap), tap, best, "replace"))
            index = tap_track[tap]
            if index is None:
                continue
            if fresh[index]:
                presence = 1
            else:
                presence = ((tracks[index].presence << 1) | 1) & PRESENCE_MASK
            fit_list.append((index, bin_value, presence))

        # PRESENCE UPDATE
        for index, track in enumerate(tracks):
            if taken[index]:
                if fresh[index]:
                    track.presence = 1
                else:
                    track.presence = ((track.presence << 1) | 1) & PRESENCE_MASK
                track.valid = True
                track.delay = new_delay[index]
            elif track.valid:
                track.presence = (track.presence << 1) & PRESENCE_MASK
                track.valid = track.presence != 0

        return fit_list, trace

    def snapshot(self, context):
        """(valid, delay, presence) of each track; delay and presence are 0 for an invalid track."""
        result = []
        for track in self.state[context]:
            if track.valid:
                result.append((1, track.delay, track.presence))
            else:
                result.append((0, 0, 0))
        return result


def switch_outcomes(association, context, taps, gate, old, new):
    """Every result that a change of the enable from old to new during the association allows.

    Returns (first_new, fit_list, trace, association after) for first_new from 0 to len(taps), each from its own
    copy, so a bench can accept whichever tap saw the new value first. The association passed in is left as it is.
    """
    outcomes = []
    for first_new in range(len(taps) + 1):
        after = association.copy()
        fit_list, trace = after.associate(context, taps, gate, enable_by_tap(len(taps), old, new, first_new))
        outcomes.append((first_new, fit_list, trace, after))
    return outcomes


def passthrough(taps):
    """Non-bundled occasion: the taps in order, each its own one-occasion track."""
    return [(tap, bin_value & BIN_MASK, 1) for tap, bin_value in enumerate(taps)]
