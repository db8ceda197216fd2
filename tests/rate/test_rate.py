import os
import tempfile
import unittest
from types import SimpleNamespace

import numpy as np

from model import rate, walker

# Transmit quad q is written at q and taken at q + 1, with its roots already in the root FIFO.
# It is granted from q + 2 and summed three clocks after it retires. Fill 4 and drain 12 come
# on top, so a stream that never stalls takes Q + 21 clocks. A quad without words retires when
# it is taken, one clock earlier.
LATENCY = 21


def quad(*samples):
    """Merged words of a quad whose active lanes fetch the given k."""
    return tuple(dict.fromkeys(w for k in samples for w in (k, k + 1)))


def stream(channel_quads, rx_slots=None, tx_slots=None):
    quads = len(channel_quads[0])
    steps = quads // 2
    base = [1] * steps
    return rate.Stream(words=channel_quads,
                       rx_slots=rx_slots or [base] * len(channel_quads),
                       tx_slots=tx_slots or base, base_slots=base, pixels=4 * quads)


def conflict_quad(q):
    return quad(*(16 * q + 4 * lane for lane in range(4)))       # 4 addresses in banks 0 and 1


def easy_quad(q):
    return quad(16 * q + 2, 16 * q + 2, 16 * q + 2, 16 * q + 2)  # one word in banks 2 and 3


class GatherTiming(unittest.TestCase):

    def test_all_gated_quads_take_one_clock_each(self):
        for quads in (2, 40):
            result = rate.simulate(stream([[()] * quads] * 16))
            self.assertEqual(result.cycles, quads + LATENCY - 1)
            self.assertEqual(result.pop_clock[0], 4)
            self.assertEqual(result.lane_bubbles, 0)

    def test_quad_without_words_after_a_quad_with_words(self):
        # The easy quad is taken at 2m + 1 and retires at 2m + 2, the empty one is taken and
        # retires in that clock too. Both are written at 2m + 4 and summed at 2m + 5 and 2m + 6.
        quads = [easy_quad(q) if q % 2 == 0 else () for q in range(40)]
        result = rate.simulate(stream([quads] * 16))
        self.assertEqual(result.pop_clock[:4], [5, 6, 7, 8])
        self.assertEqual(result.cycles, 40 + LATENCY)
        self.assertEqual(result.lane_bubbles, 0)

    def test_eight_addresses_per_bank_take_four_clocks(self):
        # Two quads with four distinct addresses each in banks 0 and 1: the first is taken at 1
        # and retires at 3, the second retires at 5.
        result = rate.simulate(stream([[conflict_quad(q) for q in range(2)]] * 16))
        self.assertEqual(result.pop_clock, [6, 8])
        self.assertEqual(result.cycles, 2 * 2 + LATENCY)

    def test_conflicting_stream_takes_two_clocks_per_quad(self):
        result = rate.simulate(stream([[conflict_quad(q) for q in range(40)]] * 16))
        self.assertEqual(result.cycles, 2 * 40 + LATENCY)
        self.assertEqual(max(result.conflict), 40)

    def test_merge_within_a_quad(self):
        result = rate.simulate(stream([[quad(8 * q, 8 * q, 8 * q + 1, 8 * q) for q in range(40)]] * 16))
        self.assertEqual(result.cycles, 40 + LATENCY)
        self.assertEqual(max(result.conflict), 0)

    def test_no_merge_between_quads(self):
        # Same eight words in every quad: each quad fetches them again in two clocks. The
        # two-quad queue let the younger quad share the head's grants, one retirement per clock.
        streams = stream([[conflict_quad(0)] * 40] * 16)
        self.assertEqual(rate.simulate(streams).cycles, 2 * 40 + LATENCY)
        self.assertEqual(rate.simulate(streams, queue_quads=2).cycles, 40 + LATENCY + 1)

    def test_idle_ports_serve_no_other_quad(self):
        # Quads alternate between banks 0, 1 and banks 2, 3, four addresses per bank each.
        quads = [quad(*(16 * q + 4 * lane + 2 * (q % 2) for lane in range(4))) for q in range(40)]
        self.assertEqual(rate.simulate(stream([quads] * 16)).cycles, 2 * 40 + LATENCY)
        self.assertEqual(rate.simulate(stream([quads] * 16), queue_quads=2).cycles, 40 + LATENCY + 1)

    def test_no_ports_limit(self):
        result = rate.simulate(stream([[conflict_quad(q) for q in range(40)]] * 16), ports=None)
        self.assertEqual(result.cycles, 40 + LATENCY)


class Stalls(unittest.TestCase):

    def test_receive_extra_slots_hold_their_unit(self):
        # Three slots per step: quad q leaves channel 0 at 3q + 4 (even q) or 3q + 2 (odd q),
        # and the last one, taken at 120, is summed at 123.
        quads = 40
        slow = [3] * (quads // 2)
        result = rate.simulate(stream([[()] * quads] * 16,
                                      rx_slots=[slow] + [[1] * (quads // 2)] * 15))
        self.assertEqual(result.pop_clock[-1], 123)
        self.assertEqual(result.cycles, 3 * quads + 20)

    def test_transmit_extra_slots_hold_every_unit(self):
        # Two slots per step: the transmit quad q is written at 2q + 2 (even) or 2q + 1 (odd).
        quads = 40
        result = rate.simulate(stream([[()] * quads] * 16, tx_slots=[2] * (quads // 2)))
        self.assertEqual(result.cycles, 2 * quads + LATENCY - 1)

    def test_per_channel_stall_against_global_stall(self):
        # Channel 0 conflicts on even quads, channel 1 on odd ones. With per-channel stalls each
        # channel takes three clocks per pair of quads, and quad 2m + 1 retires in both at
        # 3m + 4. One global stall pays two clocks for every quad.
        quads = 40
        even = [conflict_quad(q) if q % 2 == 0 else easy_quad(q) for q in range(quads)]
        odd = [easy_quad(q) if q % 2 == 0 else conflict_quad(q) for q in range(quads)]
        per_channel = rate.simulate(stream([even, odd]))
        self.assertEqual(per_channel.pop_clock[:4], [6, 7, 9, 10])
        self.assertEqual(per_channel.cycles, 3 * quads // 2 + LATENCY)
        single = rate.simulate(stream([even, odd]), global_stall=True)
        self.assertEqual(single.cycles, 2 * quads + LATENCY)

    def test_slow_channel_holds_the_others(self):
        quads = 200
        slow = [conflict_quad(q) for q in range(quads)]
        fast = [easy_quad(q) for q in range(quads)]
        result = rate.simulate(stream([slow] + [fast] * 15))
        self.assertEqual(result.cycles, 2 * quads + LATENCY)

        # The scheduler runs up to fifteen quads ahead of the slow channel's gather, so a fast
        # channel reaches its lane FIFO flag before it ever waits for a transmit quad.
        self.assertGreater(result.transmit_hold, 0)
        self.assertGreater(min(result.backpressure[1:]), 0)
        self.assertEqual(max(result.transmit_wait), 0)
        self.assertEqual(result.peak["transmit"], rate.TRANSMIT_QUADS - 1)
        self.assertLessEqual(result.peak["lane"], rate.LANE_ENTRIES - 1)
        self.assertLessEqual(result.peak["elastic"], rate.ELASTIC_QUADS)

    def test_walker_sees_takes_late(self):
        # The gather takes one quad every two clocks, and the walker sees each take two clocks
        # later, so the root FIFO and its read register hold at most eight of their nine quads.
        result = rate.simulate(stream([[conflict_quad(q) for q in range(40)]] * 16))
        self.assertEqual(result.peak["elastic"], 8)
        self.assertGreater(min(result.walker_hold), 0)


class ReceiveRing(unittest.TestCase):

    @staticmethod
    def ring_stream(depths, pairs):
        """All-gated quads behind a transmit stream without extra slots."""
        slots = walker.ring_walk([0], [0], [0], depths).slots[:, 0].tolist() * pairs
        quads = 2 * len(slots)
        return rate.Stream(words=[[()] * quads] * 16, rx_slots=[slots] * 16,
                           tx_slots=[1] * len(slots), base_slots=[1] * len(slots),
                           pixels=4 * quads, depths=depths)

    def test_pair_start_takes_two_clocks(self):
        # Each pair emits A_0 two clocks after its start, so pair 0 emits from 2 to 11 and
        # pair 1 from 14 to 23. The first start covers the clock of the first transmit quad.
        result = rate.simulate(self.ring_stream(5, 2))
        self.assertEqual(result.cycles, 20 + LATENCY + 3)

    def test_pair_waits_for_its_setup(self):
        # Pair 0 starts at 0, so pair 1 starts at 30 instead of 12.
        result = rate.simulate(self.ring_stream(5, 2), pair_setup=30)
        self.assertEqual(result.handshake_wait, [18] * 16)
        self.assertEqual(result.cycles, 20 + LATENCY + 3 + 18)


class QuadOrder(unittest.TestCase):

    def test_stream_from_delays(self):
        planes, lines, depths, channels = 2, 8, 2, 2
        shape = (planes, lines, depths, channels)
        k = (1000 * np.arange(planes)[:, None, None, None] + 100 * np.arange(lines)[None, :, None, None]
             + 10 * np.arange(depths)[None, None, :, None] + np.arange(channels)[None, None, None, :])
        k[0, 1, 0, :] = k[0, 0, 0, :]                          # lanes 0 and 1 share words
        in_record = np.ones(shape, bool)
        in_record[0, 2, 0, 1] = False                          # channel 1 only
        gate = np.ones(shape[:3], bool)
        gate[0, 3, 0] = False
        gate[0, 4:8, 0] = False                                # an all-gated quad
        rx_slots = np.ones(shape, int)
        rx_slots[:, :, 0, :] = 2
        rx_slots[0, 6, 1, 1] = 3
        tx_slots = np.ones(shape[:3], int)
        tx_slots[:, :, 0] = 2
        tx_slots[1, 2, 1] = 2
        delays = SimpleNamespace(k=k, in_record=in_record, gate=gate, rx_slots=rx_slots,
                                 tx_slots=tx_slots)
        result = rate.build_stream(delays, lines, depths)

        # order: plane 0 A_0, B_0, A_1, B_1, then plane 1
        self.assertEqual(len(result.words[0]), 8)
        self.assertEqual(result.words[0][0], (0, 1, 200, 201))
        self.assertEqual(result.words[1][0], (1, 2))
        self.assertEqual(result.words[0][1], ())
        self.assertEqual(result.words[0][2], (10, 11, 110, 111, 210, 211, 310, 311))
        self.assertEqual(result.words[0][3][0], 410)
        self.assertEqual(result.words[1][4][0], 1001)
        self.assertEqual(result.words[0][7][0], 1410)
        self.assertEqual(result.rx_slots, [[2, 1, 2, 1], [2, 3, 2, 1]])
        self.assertEqual(result.tx_slots, [2, 1, 2, 2])
        self.assertEqual(result.base_slots, [2, 1, 2, 1])

        fetched = rate.build_stream(delays, lines, depths, fetch_gated=True)
        self.assertEqual(fetched.words[0][0], (0, 1, 200, 201, 300, 301))
        self.assertEqual(len(fetched.words[0][1]), 8)


class CommittedGeometry(unittest.TestCase):

    def test_reduced_emission(self):
        from model.delays import emission_delays
        from model.geometry import load_geometry

        geom = load_geometry().with_sizes(lines=8, depths=48, sources=2)
        delays = emission_delays(geom, 8)
        layout = rate.build_stream(delays, geom.lines, geom.depths)
        quads = 2 * geom.lines // 4 * geom.depths
        pairs = 2 * geom.lines // 8

        # one line group pair per plane, each starting with a pair start of two slots on both
        # rings, and no other depth takes a second slot
        base = rate.simulate(layout, extra_slots=False, ports=None, bounded=False)
        self.assertEqual(base.cycles, quads + 2 * pairs + LATENCY)
        self.assertEqual(layout.rx_slots, [layout.base_slots] * 16)
        self.assertEqual(layout.tx_slots, layout.base_slots)
        design = rate.simulate(layout)
        self.assertGreaterEqual(design.cycles, base.cycles)

    def test_report_on_reduced_sizes(self):
        with tempfile.TemporaryDirectory() as folder:
            status = rate.main(["--lines", "8", "--depths", "16", "--sources", "2",
                                "--jobs", "2", "--out", folder])
            self.assertEqual(status, 0)
            with open(os.path.join(folder, "rate.txt")) as handle:
                report = handle.read()
        self.assertIn("worst emission", report)
        self.assertIn("review", report)


if __name__ == "__main__":
    unittest.main(verbosity=2)
