import numpy as np

from model.fixed import shift_round

RECEIVE_WINDOW = 2
TRANSMIT_WINDOW = 4
LOAD_SLOTS = 4                # depth 0, eight walkers loaded one per clock

# RANGE
D_BITS = 18                   # U12.6
X_LIMIT = 1 << 31             # Qt - D_p^2, 32 bits signed
PREDICTION_LIMIT = 2048       # 32 samples, 2^-6
DDQ_LIMIT = 2 * 2048 * 2048   # dr at most 8 samples, 2^-16
Q_BITS = 36                   # Q and dQ are kept modulo 2^36


def line_setup(u, q, r0, dr, normalize=True):
    """Q0, dQ0, ddQ (2^-16 sample^2) of one walker.

    u is (u_x, u_y, u_z) in S1.16, q is (x, y, z) in S13.4, r0 is U12.4 and
    dr is U8.8, all Python ints so no product can overflow. The transmit setup
    divides the projection by |u| (normalize=True, b in 2^-24). The receive
    setup uses b = u . q exact in 2^-20 (normalize=False).
    """
    r0 = int(r0)
    dr = int(dr)
    q_squared = sum(int(c) * int(c) for c in q)               # 2^-8
    projection = sum(int(a) * int(c) for a, c in zip(u, q))   # 2^-20
    base = (r0 * r0 + q_squared) << 8
    step = (2 * r0 * dr << 4) + dr * dr
    ddq = 2 * dr * dr
    if not normalize:
        q0 = base - shift_round(2 * r0 * projection, 8)
        dq0 = step - shift_round(2 * dr * projection, 12)
        return q0, dq0, ddq

    # The rounded u is not a unit vector, and Q takes |p| = r. Near a focus an
    # error of 1e-5 in |u| moves d by whole samples, so the projection is
    # divided by |u| (second-order series) first.
    norm = sum(int(c) * int(c) for c in u) - (1 << 32)        # |u|^2 - 1, 2^-32
    scale = (1 << 40) - (norm << 7) + shift_round(3 * norm * norm, 27)   # 2^-40
    b = shift_round(projection * scale, 36)                   # 2^-24
    q0 = base - shift_round(2 * r0 * b, 12)
    dq0 = step - shift_round(2 * dr * b, 16)
    return q0, dq0, ddq


def exact_q(q0, dq0, ddq, depths):
    """Q(i) in 2^-16 as int64 [depth, walker]."""
    i = np.arange(depths, dtype=np.int64)[:, None]
    return (np.asarray(q0, dtype=np.int64)[None, :] + i * np.asarray(dq0, dtype=np.int64)[None, :]
            + (i * (i - 1) // 2) * np.asarray(ddq, dtype=np.int64)[None, :])


def isqrt(values):
    """floor(sqrt(x)) of int64 values, 0 where x <= 0."""
    values = np.asarray(values, dtype=np.int64)
    root = np.floor(np.sqrt(np.maximum(values, 0).astype(np.float64))).astype(np.int64)
    for _ in range(2):
        root = np.where(root * root > values, root - 1, root)
        root = np.where((root + 1) * (root + 1) <= values, root + 1, root)
    return np.where(values > 0, root, 0)


def setup_roots(q0, dq0):
    """D(0) and D(1) (2^-6) from the shared square-root unit."""
    q0 = np.asarray(q0, dtype=np.int64)
    return isqrt(q0 >> 4), isqrt((q0 + np.asarray(dq0, dtype=np.int64)) >> 4)


def prediction(d, e, f, window):
    """Order-2 prediction D + e + f, clamped to the window's reach."""
    return np.clip(d + e + f, window, (1 << D_BITS) - 1)


class WalkerRun:
    """Result of a walk: D (2^-6) and slots, each int64 [depth, walker]."""

    def __init__(self, d, slots):
        self.d = d
        self.slots = slots


def _check_range(condition, message):
    if not np.all(condition):
        raise ValueError(message)


def walk(q0, dq0, ddq, depths, window=RECEIVE_WINDOW):
    """Walk every walker of the vectors q0, dq0, ddq (2^-16) down depths steps.

    ddq may be one value for all walkers. Raises ValueError when a walker
    leaves the range the hardware is built for.
    """
    q0 = np.asarray(q0, dtype=np.int64)
    dq0 = np.asarray(dq0, dtype=np.int64)
    ddq = np.broadcast_to(np.asarray(ddq, dtype=np.int64), q0.shape)
    count = q0.shape[0]
    _check_range((ddq >= 0) & (ddq <= DDQ_LIMIT), f"ddQ = {int(ddq.max())}, dr above 8 samples")

    q = exact_q(q0, dq0, ddq, depths)
    qt = q >> 4                                                # 2^-12

    # The hardware keeps Q modulo 2^36 and takes X modulo 2^32, which is exact
    # while |X| < 2^31.
    qt_modulo = (q & ((1 << Q_BITS) - 1)) >> 4
    roots = isqrt(qt)
    d_limit = (1 << D_BITS) - 2 * window - 2
    _check_range(roots < d_limit, f"a distance reaches D = {int(roots.max())}, above "
                                  f"{d_limit - 1} (4,096 samples less the window)")
    d_out = np.zeros((depths, count), dtype=np.int64)
    slots = np.ones((depths, count), dtype=np.int64)
    d_out[0] = roots[0]
    slots[0] = LOAD_SLOTS
    if depths < 2:
        return WalkerRun(d_out, slots)
    d_out[1] = roots[1]

    # state after depth 1
    d = d_out[1].copy()
    e = d_out[1] - d_out[0]
    f = np.zeros(count, dtype=np.int64)
    offsets = np.arange(-window, window + 2, dtype=np.int64)[:, None]
    top = 2 * window + 2
    retry_limit = PREDICTION_LIMIT // (2 * window + 1) + 2

    for i in range(1, depths - 1):
        target = qt[i + 1]
        target_modulo = qt_modulo[i + 1]
        predicted = prediction(d, e, f, window)
        _check_range(np.abs(predicted - roots[i + 1]) < PREDICTION_LIMIT,
                     f"prediction misses by 32 samples or more at depth {i + 1}")
        accepted = np.zeros(count, dtype=np.int64)
        pending = np.ones(count, dtype=bool)
        for _ in range(retry_limit):
            x = target - predicted * predicted
            _check_range(np.abs(x[pending]) < X_LIMIT, f"|X| reaches 2^31 at depth {i + 1}")
            x = ((target_modulo - predicted * predicted + X_LIMIT) & (2 * X_LIMIT - 1)) - X_LIMIT

            # window of exact compares
            passed = (predicted + offsets <= 0) | (x >= offsets * (2 * predicted + offsets))
            passing = passed.sum(axis=0)
            done = pending & (passing >= 1) & (passing < top)
            accepted[done] = predicted[done] + passing[done] - window - 1
            pending &= ~done
            if not pending.any():
                break

            # retry slot
            slots[i + 1] += pending
            lower = np.maximum(predicted - (2 * window + 1), window)
            predicted = np.where(pending & (passing == 0), lower,
                                 np.where(pending, predicted + 2 * window + 1, predicted))
        else:
            raise AssertionError(f"no root after {retry_limit} slots at depth {i + 1}")

        # The window compares must give the root exactly.
        if not np.array_equal(accepted, roots[i + 1]):
            raise AssertionError(f"walker differs from the exact root at depth {i + 1}")
        step = accepted - d
        f = step - e
        e = step
        d = accepted
        d_out[i + 1] = accepted
    return WalkerRun(d_out, slots)


def walker_outputs(q0, dq0, ddq, depths, window=RECEIVE_WINDOW):
    """D (2^-6) and slots of every walker as lists of ints [walker][depth]."""
    run = walk(q0, dq0, ddq, depths, window)
    return run.d.T.tolist(), run.slots.T.tolist()
