ANTENNAS = 8
CONTEXTS = 4
SLOTS = 8
POINTS = 256
MAX_SC = 240
QUEUE_DEPTH = 4
RESET_GATE = 2
RESET_THRESHOLD = 0x40

ASSOC_CTRL = 0x004
DETECT_CTRL = 0x008


def decode_descriptor(value):
    """(subcarriers, context, bundled) of a descriptor word."""
    return value & 0xFF, (value >> 8) & 3, (value >> 10) & 1


def valid_subcarriers(subcarriers):
    return 1 <= subcarriers <= MAX_SC


def unpack_sample(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


class Frame:
    """One inverse frame as fed to the transform: tags and 256 samples in natural order."""

    def __init__(self, occasion, index, antenna, context, words):
        self.occasion = occasion
        self.index = index
        self.antenna = antenna
        self.context = context
        self.words = list(words)
        self.last_frame = 0

    @property
    def count(self):
        return len(self.words)

    def samples(self):
        padded = [unpack_sample(word) for word in self.words]
        return padded + [(0, 0)] * (POINTS - len(padded))


class Occasion:
    """Frames and record of one occasion in intake order."""

    def __init__(self, index, fragment, subcarriers, context, descriptor_bundled):
        self.index = index
        self.id = index % 4
        self.fragment = fragment
        self.subcarriers = subcarriers
        self.context = context
        self.descriptor_bundled = descriptor_bundled
        self.first_estimate = 0
        self.frames = []                # frames with estimates
        self.marker = None              # end-of-occasion frame, when est_last was missing
        self.ended = False
        self.mismatch = 0
        self.bundled = 0
        self.region_context = 0
        self.region_slot = 0
        self.history = 1
        self.gate = RESET_GATE
        self.narrow_missed = 0
        self.threshold = RESET_THRESHOLD
        self.cleared_before = []        # context resets applied before this occasion started

    @property
    def limit(self):
        return self.subcarriers if valid_subcarriers(self.subcarriers) else POINTS

    def issued_frames(self):
        """Every frame fed to the transform, end marker included."""
        return self.frames + ([self.marker] if self.marker is not None else [])

    def record(self):
        return {
            "index": self.index,
            "id": self.id,
            "bundled": self.bundled,
            "mismatch": self.mismatch,
            "context": self.context,
            "subcarriers": self.subcarriers,
            "frames": len(self.frames),
            "region_context": self.region_context,
            "region_slot": self.region_slot,
            "history": self.history,
            "gate": self.gate,
            "narrow_missed": self.narrow_missed,
            "threshold": self.threshold,
            "frame_info": [(frame.antenna, frame.context, frame.count) for frame in self.frames],
            "counts": [frame.count for frame in self.frames] + [0] * (ANTENNAS - len(self.frames)),
        }


class Intake:
    """Per-context ring state and the borrowing order kept across occasions."""

    def __init__(self):
        self.ring_pointer = [0] * CONTEXTS
        self.history = [0] * CONTEXTS
        self.borrow_order = list(range(CONTEXTS))     # least recently borrowed first
        self.kept = None
        self.gate = RESET_GATE
        self.narrow_missed = 0
        self.threshold = RESET_THRESHOLD

    def write_register(self, address, value):
        if address == ASSOC_CTRL:
            self.gate = value & 0xF
        elif address == DETECT_CTRL:
            self.threshold = value & 0xFF

    def clear_context(self, context):
        self.ring_pointer[context] = 0
        self.history[context] = 0

    def scratch_context(self, live_regions, queued):
        queued_bundled = {context for _, context, bundled in map(decode_descriptor, queued) if bundled}
        free = [c for c in self.borrow_order if c not in live_regions]
        preferred = [c for c in free if c not in queued_bundled]
        choice = (preferred or free)[0]
        self.borrow_order.remove(choice)
        self.borrow_order.append(choice)
        return choice

    def finish(self, occasion, mismatch):
        occasion.ended = True
        occasion.mismatch = int(mismatch)
        occasion.bundled = int(occasion.descriptor_bundled and not mismatch)
        if occasion.bundled:
            context = occasion.context
            self.history[context] = min(self.history[context] + 1, SLOTS)
            self.ring_pointer[context] = (self.ring_pointer[context] + 1) % SLOTS
            occasion.history = self.history[context]


def frame_occasions(estimates, descriptors, register_writes=(), context_resets=(), previous_live=True):
    """Split the estimate stream into occasions and frames as the intake does.

    estimates: (data, antenna, context, last) in stream order. descriptors: 32-bit words in order.
    register_writes: (estimate index, address, value), optionally followed by more fields that the intake does not
    read; context_resets: (estimate index, context). Both take effect for occasions whose first estimate has at
    least that index.
    previous_live: the previous occasion still holds its profile region when the next one starts, as under
    sustained traffic. Only scratch region choices depend on it.
    Returns the occasions in order. An occasion that the stream leaves open has ended = False.
    """
    intake = Intake()
    writes = sorted(register_writes, key=lambda item: item[0])
    resets = sorted(context_resets, key=lambda item: item[0])
    occasions = []
    next_descriptor = 0
    position = 0
    total = len(estimates)

    while position < total:
        # SETTINGS AND RESETS
        cleared = []
        while writes and writes[0][0] <= position:
            write = writes.pop(0)
            intake.write_register(write[1], write[2])
        while resets and resets[0][0] <= position:
            _, context = resets.pop(0)
            intake.clear_context(context)
            cleared.append(context)

        # DESCRIPTOR
        _, antenna, context, _ = estimates[position]
        fragment = antenna != 0
        if not fragment:
            if next_descriptor >= len(descriptors):
                break
            subcarriers, desc_context, bundled = decode_descriptor(descriptors[next_descriptor])
        elif intake.kept is not None:
            subcarriers, desc_context = intake.kept
            bundled = 0
        else:
            subcarriers, desc_context, bundled = MAX_SC, context, 0
        occasion = Occasion(len(occasions), fragment, subcarriers, desc_context, bundled)
        occasion.first_estimate = position
        occasion.cleared_before = cleared
        occasion.gate = intake.gate
        occasion.narrow_missed = intake.narrow_missed
        occasion.threshold = intake.threshold

        # REGION
        if bundled:
            occasion.region_context = desc_context
        else:
            live = {occasions[-1].region_context} if previous_live and occasions else set()
            queued = descriptors[next_descriptor:next_descriptor + QUEUE_DEPTH]
            occasion.region_context = intake.scratch_context(live, queued)
        occasion.region_slot = intake.ring_pointer[occasion.region_context]
        if not fragment:
            next_descriptor += 1
            intake.kept = (subcarriers, desc_context)
        occasions.append(occasion)

        # FRAMES
        mismatch = fragment or not valid_subcarriers(subcarriers)
        frame = Frame(occasion.id, 0, antenna, context, [])
        while True:
            ended_by = None
            while position < total:
                data, antenna, context, last = estimates[position]
                if frame.count and (antenna != frame.antenna or context != frame.context):
                    ended_by = "tag"
                    break
                frame.words.append(data)
                position += 1
                if last:
                    ended_by = "last"
                    break
                if frame.count == occasion.limit:
                    ended_by = "limit"
                    break
            if ended_by is None:
                # The frame stays open until more estimates come.
                break
            occasion.frames.append(frame)
            if (frame.antenna != frame.index or frame.count != subcarriers or frame.context != desc_context):
                mismatch = True
            if ended_by == "last" or frame.index == ANTENNAS - 1:
                frame.last_frame = 1
                intake.finish(occasion, mismatch or not (ended_by == "last" and frame.index == ANTENNAS - 1))
                break
            if position >= total:
                break
            _, antenna, context, _ = estimates[position]
            if antenna == 0:
                occasion.marker = Frame(occasion.id, frame.index + 1, 0, desc_context, [])
                occasion.marker.last_frame = 1
                intake.finish(occasion, True)
                break
            frame = Frame(occasion.id, frame.index + 1, antenna, context, [])
        if not occasion.ended:
            break

    return occasions
