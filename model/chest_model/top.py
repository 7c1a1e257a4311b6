from chest_model import assoc
from chest_model import detect
from chest_model import fft
from chest_model import fit
from chest_model import intake
from chest_model import recon
from chest_model import reorder

TRACKS = 12


class NarrowEnable:
    """ASSOC_CTRL[4] as the association unit of revision B reads it, from the register writes in order.

    A write applies from the first tap of the first association whose occasion's first estimate has at least the
    write's index, as the gate does, unless it carries a fourth field (record, tap): the enable then changes from
    that tap of record's association on. The first rule holds for a write that is acknowledged while no earlier
    association is waiting or running. The fourth field serves a write inside an association, where any tap may
    be the first to see it (see assoc.switch_outcomes).
    """

    def __init__(self, register_writes):
        self.value = 0
        self.changes = [write for write in sorted(register_writes, key=lambda item: item[0])
                        if write[1] == intake.ASSOC_CTRL]

    def by_tap(self, record_number, first_estimate, count):
        values = [self.value] * count
        while self.changes:
            write = self.changes[0]
            if len(write) > 3:
                record, first_new = write[3]
                if record > record_number:
                    break
                if record < record_number:
                    first_new = 0
            elif write[0] <= first_estimate:
                first_new = 0
            else:
                break
            self.value = (write[2] >> 4) & 1
            for tap in range(first_new, count):
                values[tap] = self.value
            self.changes.pop(0)
        return values


def run(estimates, descriptors, register_writes=(), context_resets=(), tracks=TRACKS, previous_live=True,
        revision="A"):
    """Outputs, occasion records and association traces of the whole block.

    estimates: (data, antenna, context, last); descriptors: 32-bit words; register_writes:
    (estimate index, address, value); context_resets: (estimate index, context). A setting or reset takes
    effect for the occasions whose first estimate has at least that index. Revision "B" adds the narrow gate
    enable, ASSOC_CTRL[4], which the association reads itself (see NarrowEnable for when a write applies).
    Returns (outputs, records, traces): outputs are (data, antenna, context, last) in port order; records
    hold one dict per occasion that ended, in order; traces[k] is the claim trace of record k, empty for
    an occasion that was not bundled.
    """
    occasions = intake.frame_occasions(estimates, descriptors, register_writes, context_resets, previous_live)
    association = assoc.Association(tracks=tracks, revision=revision)
    narrow = NarrowEnable(register_writes if revision == "B" else ())
    profile = {}
    outputs = []
    records = []
    traces = []

    for occasion in occasions:
        for context in occasion.cleared_before:
            association.clear(context)
            if records:
                records[-1]["cleared_contexts"].append(context)
        if not occasion.ended:
            break
        record = occasion.record()

        # INVERSE FRAMES AND DETECTION
        inverse = []
        for frame in occasion.issued_frames():
            if frame.count:
                inverse.append((frame.count, fft.transform(frame.samples(), forward=False)))
            else:
                inverse.append((0, [(0, 0)] * fft.POINTS))
        taps, _ = detect.detect(inverse, record["threshold"], tracks=tracks)
        for slot, half, address, data in detect.profile_writes(inverse, record["region_context"], record["region_slot"]):
            profile[(slot * 2 + half, address)] = data

        # ASSOCIATION AND FIT
        enable = narrow.by_tap(len(records), occasion.first_estimate, len(taps))
        if record["bundled"]:
            fit_list, trace = association.associate(record["context"], taps, record["gate"], enable)
        else:
            fit_list, trace = assoc.passthrough(taps), []
        tap_writes, track_writes = fit.fit_occasion(profile, record, fit_list, tracks)

        # RECONSTRUCTION
        for tag, samples in recon.forward_frames(record, tap_writes):
            outputs += reorder.frame_outputs(tag, fft.transform(samples, forward=True))

        record["taps"] = taps
        record["narrow_enable"] = enable
        record["fit_list"] = fit_list
        record["tap_writes"] = tap_writes
        record["track_writes"] = track_writes
        record["cleared_contexts"] = []
        records.append(record)
        traces.append(trace)

    # Resets after the last occasion's start clear the store once that occasion is done.
    if occasions and records:
        start = occasions[-1].first_estimate
        records[-1]["cleared_contexts"] += [context for index, context in context_resets if index > start]

    return outputs, records, traces
