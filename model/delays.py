import numpy as np

from model.fixed import shift_round
from model.walker import exact_q, line_setup, ring_walk


# LINE SETUP

def receive_setup(geom, normalize=False):
    """Q0, dQ0, ddQ (2^-16) of every receive walker, [3, plane, line, channel]."""
    u_x, u_y, u_z = geom.line_vectors()
    planes, lines = u_x.shape
    setup = np.zeros((3, planes, lines, len(geom.reg["centre"])), dtype=np.int64)
    for plane in range(planes):
        for line in range(lines):
            u = (u_x[plane, line], u_y[plane, line], u_z[plane, line])
            for channel, (x, y) in enumerate(geom.reg["centre"]):
                setup[:, plane, line, channel] = line_setup(u, (x, y, 0), geom.reg["r0"],
                                                            geom.reg["dr"], normalize)
    return setup


def transmit_setup(geom, source):
    """Q0, dQ0, ddQ (2^-16) of the transmit walkers of one source, [3, plane, line]."""
    u_x, u_y, u_z = geom.line_vectors()
    planes, lines = u_x.shape
    v = geom.reg["source"][source]
    setup = np.zeros((3, planes, lines), dtype=np.int64)
    for plane in range(planes):
        for line in range(lines):
            u = (u_x[plane, line], u_y[plane, line], u_z[plane, line])
            setup[:, plane, line] = line_setup(u, v, geom.reg["r0"], geom.reg["dr"], True)
    return setup


def crossing_form(geom, source):
    """L(i) = r_i u_z - v_z in 2^-24, int64 [plane, line, depth]."""
    _, _, u_z = geom.line_vectors()
    v_z = geom.reg["source"][source][2]
    start = (geom.reg["r0"] * u_z << 4) - (v_z << 20)
    step = geom.reg["dr"] * u_z
    i = np.arange(geom.depths, dtype=np.int64)
    return start[:, :, None] + i[None, None, :] * step[:, :, None]


# OPENING ANGLE

def gate_quadratic(a, b, c, r):
    """h'(r) in 2^-40 for a' (2^-24), b' (2^-16), c' (2^-8) and r (2^-8)."""
    return a * r * r - (2 * b * r << 16) + (c << 32)


def gate_setup(geom, source):
    """G0, G1, G2 (2^-12) of every line for one source, [3, plane, line]."""
    u_x, u_y, u_z = geom.line_vectors()
    v_x, v_y, v_z = (int(c) for c in geom.reg["source"][source])
    tan2 = int(geom.reg["tan2_alpha"])
    r0 = int(geom.reg["r0"]) << 4                              # 2^-8
    r1 = r0 + int(geom.reg["dr"])
    dr = int(geom.reg["dr"])
    planes, lines = u_x.shape
    setup = np.zeros((3, planes, lines), dtype=np.int64)
    for plane in range(planes):
        for line in range(lines):
            ux, uy, uz = int(u_x[plane, line]), int(u_y[plane, line]), int(u_z[plane, line])
            a = shift_round(((ux * ux + uy * uy) << 16) - tan2 * uz * uz, 24)        # 2^-24
            b = shift_round(((ux * v_x + uy * v_y) << 16) - tan2 * uz * v_z, 20)     # 2^-16
            c = shift_round(((v_x * v_x + v_y * v_y) << 16) - tan2 * v_z * v_z, 16)  # 2^-8

            h0 = gate_quadratic(a, b, c, r0)
            h1 = gate_quadratic(a, b, c, r1)
            setup[0, plane, line] = shift_round(h0, 28)
            setup[1, plane, line] = shift_round(h1 - h0, 28)
            setup[2, plane, line] = shift_round(2 * a * dr * dr, 28)
    return setup


def opening_gate(geom, source):
    """True inside the opening angle, [plane, line, depth]."""
    g0, g1, g2 = gate_setup(geom, source)
    i = np.arange(geom.depths, dtype=np.int64)[None, None, :]
    value = g0[:, :, None] + i * g1[:, :, None] + (i * (i - 1) // 2) * g2[:, :, None]
    return value <= 0


# APODIZATION

def apodization_weights(geom):
    """U1.16 weight of every subaperture, int64 [plane, depth, channel]."""
    apod = geom.reg["apodization"]
    planes = len(apod)
    channels = len(apod[0])
    weight = np.zeros((planes, geom.depths, channels), dtype=np.int64)
    for plane in range(planes):
        for channel in range(channels):
            first = 0
            for start, slope, length in apod[plane][channel]:
                if length == 0:
                    break
                last = min(first + length, geom.depths)
                n = np.arange(last - first, dtype=np.int64)
                accumulator = (start << 8) + n * slope
                weight[plane, first:last, channel] = np.clip(accumulator >> 8, 0, 1 << 16)
                first += length
                if first >= geom.depths:
                    break
    return weight


# EMISSION

# The 2^-7 output digit and the 6-bit fraction meet the delay and image figures
# that the earlier rules miss. FINE_DIGITS = 0 and FRACTION_BITS = 4 give those
# rules. The receive setup is not normalized (NORMALIZE_RECEIVE), the transmit
# setup always is.
NORMALIZE_RECEIVE = False
FINE_DIGITS = 1
FRACTION_BITS = 6


def sample_index(tau64, fraction_bits=4):
    """Sample index k and fraction f of a delay in 2^-6 sample."""
    shift = 6 - fraction_bits
    if shift < 0:
        raise ValueError("the fraction is finer than the delay")
    rounded = (tau64 + (1 << shift >> 1)) >> shift
    return rounded >> fraction_bits, rounded & ((1 << fraction_bits) - 1)


def transmit_time(geom, source, d_tx, sigma, scale=0):
    """t_tx from the transmit distance, both in 2^-(6 + scale) sample."""
    offset = int(geom.reg["source_offset"][source]) << scale
    if geom.reg["source"][source][2] <= 0:
        return d_tx - offset
    return offset + sigma * d_tx


def output_digit(d, fine_digits):
    """Walker output 2 D + 1 in 2^-7, or D in 2^-6 without the digit."""
    return 2 * d + 1 if fine_digits else d


class EmissionDelays:
    """Per-pixel delays and controls of one emission (see emission_delays)."""


def emission_delays(geom, source, fine_digits=None, fraction_bits=None, normalize=None):
    """Bit-exact delays, gate, slots and weights of one emission.

    Arrays are indexed [plane, line, depth, channel] (tau64, k, f, in_record,
    rx_slots, d_rx, d_rx_out, q_rx), [plane, line, depth] (gate, tx_slots, d_tx,
    q_tx, t_tx, sigma) and [plane, depth, channel] (weight).

    Units: the walker roots d_rx, d_tx (D), the receive output d_rx_out, the
    transmit stream value t_tx (after t_start) and the delay tau64 in 2^-6
    sample, Q in 2^-16 sample^2, and d_rx_fine, d_tx_fine, tau_fine in
    2^-delay_bits. normalize applies to the receive setup only.
    """
    fine_digits = FINE_DIGITS if fine_digits is None else fine_digits
    fraction_bits = FRACTION_BITS if fraction_bits is None else fraction_bits
    normalize = NORMALIZE_RECEIVE if normalize is None else normalize
    if fine_digits not in (0, 1):
        raise ValueError("the delay assembly takes 0 or 1 output digit")
    depths = geom.depths
    result = EmissionDelays()
    result.source = source
    result.fine_digits = fine_digits
    result.fraction_bits = fraction_bits
    result.delay_bits = 6 + fine_digits

    # receive walkers
    rx = receive_setup(geom, normalize)
    planes, lines, channels = rx.shape[1:]
    rx_flat = rx.reshape(3, -1)
    rx_run = ring_walk(rx_flat[0], rx_flat[1], rx_flat[2], depths)

    def receive_order(values):
        return values.T.reshape(planes, lines, channels, depths).transpose(0, 1, 3, 2)

    result.d_rx = receive_order(rx_run.d)
    result.d_rx_fine = output_digit(result.d_rx, fine_digits)
    result.rx_slots = receive_order(rx_run.slots)
    result.q_rx = receive_order(exact_q(rx_flat[0], rx_flat[1], rx_flat[2], depths))

    # transmit walkers
    tx = transmit_setup(geom, source)
    tx_flat = tx.reshape(3, -1)
    tx_run = ring_walk(tx_flat[0], tx_flat[1], tx_flat[2], depths)
    result.d_tx = tx_run.d.T.reshape(planes, lines, depths)
    result.d_tx_fine = output_digit(result.d_tx, fine_digits)
    result.tx_slots = tx_run.slots.T.reshape(planes, lines, depths)
    result.q_tx = exact_q(tx_flat[0], tx_flat[1], tx_flat[2], depths).T.reshape(
        planes, lines, depths)
    if geom.reg["source"][source][2] <= 0:
        result.sigma = np.ones_like(result.d_tx)
    else:
        result.sigma = np.where(crossing_form(geom, source) < 0, -1, 1)

    # delay assembly
    # With the output digit every fine distance is odd, so the transmit time
    # is rounded up and the receive distance down to 2^-6, and their sum is
    # the delay exactly.
    t_start = int(geom.reg["t_start"])
    t_tx = transmit_time(geom, source, result.d_tx_fine, result.sigma, fine_digits)
    result.tau_fine = t_tx[:, :, :, None] + result.d_rx_fine - (t_start << fine_digits)
    result.t_tx = ((t_tx + fine_digits) >> fine_digits) - t_start
    result.d_rx_out = (result.d_rx_fine - fine_digits) >> fine_digits
    result.tau64 = result.t_tx[:, :, :, None] + result.d_rx_out

    # sample index and controls
    result.k, result.f = sample_index(result.tau64, fraction_bits)
    record_length = int(geom.reg["record_length"])
    result.in_record = (result.k >= 0) & (result.k + 1 <= record_length - 1)
    result.gate = opening_gate(geom, source)
    result.weight = apodization_weights(geom)
    return result


def pair_step_clocks(rx_slots):
    """Clocks of each pair step of every delay generator, [plane, pair, depth, channel].

    A pair step takes twice the largest slot count of the eight receive
    walkers of the line groups 2n and 2n + 1.
    """
    planes, lines, depths, channels = rx_slots.shape
    grouped = rx_slots.reshape(planes, lines // 8, 8, depths, channels)
    return 2 * grouped.max(axis=2)

