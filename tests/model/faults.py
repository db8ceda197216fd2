import importlib


def late_crossing(geom, source):
    form = original("model.delays", "crossing_form")(geom, source)
    return form - (geom.reg["dr"] * geom.line_vectors()[2])[:, :, None]


def unnormalized_setup(u, q, r0, dr, normalize=True):
    return original("model.walker", "line_setup")(u, q, r0, dr, normalize=False)


def digit_down(d, fine_digits):
    return 2 * d - 1 if fine_digits else d


def lane_floor(total, shift):
    return total >> shift


def four_bit_interpolate(x0, x1, fraction, bits):
    return (x0 << bits) + (fraction >> (bits - 4) << (bits - 4)) * (x1 - x0)


def crc_zero_init(words):
    return importlib.import_module("model.records").crc32_words(words, initial=0)


def reversed_pairs(pairs):
    return original("model.records", "period_words")(list(reversed(pairs)))


def moved_geometry():
    physical = original("model.geometry", "committed_physical")()
    physical["dr"] = 4.25
    return physical


def index_from_five_bits(tau64, fraction_bits=4):
    k, f = original("model.delays", "sample_index")(tau64, fraction_bits)
    return tau64 >> 5, f


def swapped_size_status(frame, dropped_total):
    words = original("model.slice", "frame_status")(frame, dropped_total)
    words[3] = (words[3] & ~0x7FFF) | (frame.lines & 0x3F) | (frame.depths & 0x1FF) << 6
    return words


def no_saturation(value, bits):
    return value


class LossAfterClose(importlib.import_module("model.slice").FrameSequencer):
    def header(self, counter, index, sequence_start, outcome, lanes=None, declares_loss=False):
        closed = super().header(counter, index, sequence_start, outcome, lanes)
        return closed + self.link_loss() if declares_loss else closed


# Each fault replaces model functions by a plausible wrong one. A check run
# with a fault must fail.
FAULTS = {
    "sigma-late": [("model.delays", "crossing_form", late_crossing)],
    "unit-norm": [("model.delays", "line_setup", unnormalized_setup),
                  ("model.walker", "line_setup", unnormalized_setup)],
    "walker-digit": [("model.delays", "output_digit", digit_down)],
    "lane-floor": [("model.slice", "lane_round", lane_floor)],
    "fraction-four-bits": [("model.slice", "interpolate", four_bit_interpolate)],
    "crc-init": [("model.records", "record_crc", crc_zero_init)],
    "pair-order": [("model.records", "period_words", reversed_pairs)],
    "geometry-stale": [("model.geometry", "committed_physical", moved_geometry)],
    "index-split": [("model.delays", "sample_index", index_from_five_bits)],
    "status-sizes": [("model.slice", "frame_status", swapped_size_status)],
    "no-saturation": [("model.slice", "saturate", no_saturation)],
    "loss-after-close": [("model.slice", "FrameSequencer", LossAfterClose)],
}

ORIGINALS = {}


def original(module, attribute):
    return ORIGINALS.get((module, attribute),
                         getattr(importlib.import_module(module), attribute))


def apply(name):
    if name is None:
        return
    if name not in FAULTS:
        raise SystemExit(f"unknown fault {name}; known: {', '.join(sorted(FAULTS))}")
    for module, attribute, replacement in FAULTS[name]:
        ORIGINALS[(module, attribute)] = getattr(importlib.import_module(module), attribute)
        setattr(importlib.import_module(module), attribute, replacement)
        print(f"fault applied: {name} ({module}.{attribute})")
