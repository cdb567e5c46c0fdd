import unittest

import support
from support import DOMAIN, KEY_1, KEY_2, NODE_A, NODE_B, Pair
from lse_model import frame, link


def header_of(data):
    return frame.split(data)[0]


class BackToBackDuplicate(unittest.TestCase):
    def test_copy_dropped_and_acknowledged(self):
        pair = Pair()
        pair.b.grant_rx_credit(8)
        pair.send_full_frame(pair.a, NODE_B)
        sent = pair.a.transmit_all()
        self.assertEqual(len(sent), 1)

        pair.b.receive(sent[0])
        pair.b.receive(sent[0])
        self.assertEqual(pair.b.counters["RX_ACCEPTED"], 1)
        self.assertEqual(pair.b.counters["RX_DUPLICATE"], 1)
        self.assertEqual(pair.b.verdicts, [(NODE_A, True), (NODE_A, True)])
        self.assertEqual(len(pair.b.delivered), 4)

        replies = pair.carry(pair.b, pair.a)
        self.assertEqual([header_of(data).type for data in replies], [frame.ACK_ONLY])
        self.assertEqual(header_of(replies[0]).ack, 1)
        self.assertEqual(pair.a.entries, [])
        self.assertEqual(pair.a.tx_credit, link.INITIAL_CREDITS)


class RepeatAfterNext(unittest.TestCase):
    def test_n_then_next_then_n(self):
        pair = Pair()
        pair.b.grant_rx_credit(16)
        pair.send_full_frame(pair.a, NODE_B, base=0)
        pair.send_full_frame(pair.a, NODE_B, base=4)
        first, second = pair.a.transmit_all()

        for data in (first, second, first):
            pair.b.receive(data)
        self.assertEqual(pair.b.peers[NODE_A].rx_highest, 2)
        self.assertEqual(pair.b.counters["RX_ACCEPTED"], 2)
        self.assertEqual(pair.b.counters["RX_DUPLICATE"], 1)
        self.assertEqual([flit[2] for _, flit in pair.b.delivered], list(range(8)))


class LostAckOnlyFrame(unittest.TestCase):
    def test_retransmission_draws_a_new_ack(self):
        pair = Pair()
        pair.b.grant_rx_credit(4)
        pair.send_full_frame(pair.a, NODE_B)
        original = pair.carry(pair.a, pair.b)[0]

        pair.advance(pair.b.ack_delay)
        lost = pair.carry(pair.b, pair.a, keep=lambda index, data: False)
        self.assertEqual(header_of(lost[0]).type, frame.ACK_ONLY)
        self.assertEqual(len(pair.a.entries), 1)

        pair.advance(64 * pair.a.retry_timeout)
        again = pair.carry(pair.a, pair.b)
        self.assertEqual(again, [original])
        self.assertEqual(pair.b.counters["RX_DUPLICATE"], 1)

        second = pair.carry(pair.b, pair.a)
        self.assertEqual([header_of(data).number for data in lost + second], [1, 2])
        self.assertEqual(pair.a.entries, [])
        self.assertEqual(pair.a.counters["TX_RETRANSMITS"], 1)
        self.assertEqual(len(pair.b.delivered), 4)


class AckDuringRetransmission(unittest.TestCase):
    def setUp(self):
        self.pair = Pair()
        pair = self.pair
        pair.b.grant_rx_credit(4)
        pair.send_full_frame(pair.a, NODE_B)
        pair.carry(pair.a, pair.b)
        pair.advance(pair.b.ack_delay)
        pair.carry(pair.b, pair.a, keep=lambda index, data: False)
        pair.advance(64 * pair.a.retry_timeout - pair.b.ack_delay)
        self.assertEqual(len(pair.a.tx_queue), 1)

    def ack_from_b(self):
        pair = self.pair
        pair.b.flit_in(NODE_A, support.flit())
        pair.b.advance(pair.b.pack_timeout)
        reply = pair.b.transmit_all()
        self.assertEqual([header_of(data).ack for data in reply], [1])
        return reply[0]

    def test_release_waits_for_last_beat(self):
        pair = self.pair
        pair.a.start_transmit()
        pair.a.receive(self.ack_from_b())
        self.assertEqual(len(pair.a.entries), 1)
        self.assertEqual(pair.a.tx_credit, link.INITIAL_CREDITS - 1)
        pair.a.finish_transmit()
        self.assertEqual(pair.a.entries, [])
        self.assertEqual(pair.a.tx_credit, link.INITIAL_CREDITS)

    def test_queued_retransmission_cancelled(self):
        pair = self.pair
        pair.a.receive(self.ack_from_b())
        self.assertEqual(pair.a.entries, [])
        self.assertIsNone(pair.a.transmit())
        self.assertEqual(pair.a.counters["TX_RETRANSMITS"], 0)


class OutOfOrder(unittest.TestCase):
    def test_discard_then_in_order(self):
        pair = Pair()
        pair.b.grant_rx_credit(12)
        for base in (0, 4, 8):
            pair.send_full_frame(pair.a, NODE_B, base)
        pair.carry(pair.a, pair.b, keep=lambda index, data: index != 0)
        self.assertEqual(pair.b.counters["RX_DISCARD"], 2)
        self.assertEqual(pair.b.peers[NODE_A].rx_highest, 0)
        self.assertEqual(pair.b.delivered, [])
        self.assertEqual(pair.b.verdicts, [(NODE_A, True), (NODE_A, True)])

        pair.advance(64 * pair.a.retry_timeout)
        numbers = [header_of(data).number for data in pair.carry(pair.a, pair.b)]
        self.assertEqual(numbers, [1, 2, 3])
        self.assertEqual(pair.b.counters["RX_ACCEPTED"], 3)
        self.assertEqual([flit[2] for _, flit in pair.b.delivered], list(range(12)))


class BothEndsFull(unittest.TestCase):
    def test_ack_applied_while_buffer_held(self):
        pair = Pair()
        pair.a.grant_rx_credit(16)

        pair.send_full_frame(pair.a, NODE_B, base=0)
        pair.carry(pair.a, pair.b)
        self.assertTrue(pair.b.rx_buffer_held())

        pair.send_full_frame(pair.b, NODE_A, base=0x40)
        pair.carry(pair.b, pair.a)
        self.assertEqual(pair.b.tx_credit, link.INITIAL_CREDITS - 1)

        pair.send_full_frame(pair.a, NODE_B, base=4)
        carrying_ack = pair.carry(pair.a, pair.b)
        self.assertEqual(header_of(carrying_ack[0]).ack, 1)
        self.assertEqual(pair.b.tx_credit, link.INITIAL_CREDITS)
        self.assertEqual(pair.b.entries, [])
        self.assertEqual(pair.b.counters["RX_DISCARD"], 1)
        self.assertEqual(pair.b.peers[NODE_A].rx_highest, 1)

        pair.b.grant_rx_credit(4)
        self.assertFalse(pair.b.rx_buffer_held())
        pair.b.grant_rx_credit(4)
        pair.advance(64 * pair.a.retry_timeout)
        pair.carry(pair.a, pair.b)
        self.assertEqual(pair.b.peers[NODE_A].rx_highest, 2)
        self.assertEqual([flit[2] for _, flit in pair.b.delivered], list(range(8)))


class RetryLimit(unittest.TestCase):
    def test_peer_disabled_after_limit(self):
        pair = Pair()
        pair.send_full_frame(pair.a, NODE_B)
        transmissions = len(pair.carry(pair.a, pair.b, keep=lambda index, data: False))
        for _ in range(pair.a.retry_limit):
            pair.a.advance(64 * pair.a.retry_timeout)
            transmissions += len(pair.a.transmit_all())
        self.assertEqual(transmissions, 1 + pair.a.retry_limit)
        self.assertEqual(pair.a.irq_status, 0)

        pair.a.flit_in(NODE_B, support.flit())
        pair.a.advance(64 * pair.a.retry_timeout)
        self.assertEqual(pair.a.transmit_all(), [])
        self.assertEqual(pair.a.irq_status, link.IRQ_RETRY_LIMIT)
        self.assertEqual(pair.a.irq_peer, NODE_B)
        self.assertFalse(pair.a.peers[NODE_B].enable)
        self.assertEqual(pair.a.entries, [])
        self.assertEqual(pair.a.tx_credit, link.INITIAL_CREDITS)

        pair.send_full_frame(pair.b, NODE_A)
        self.assertFalse(pair.a.receive(pair.b.transmit_all()[0]))
        self.assertEqual(pair.a.counters["RX_HEADER_DROP"], 1)

    def test_limit_during_transmission_waits(self):
        pair = Pair(retry_limit=0)
        pair.send_full_frame(pair.a, NODE_B)
        pair.a.transmit_all()
        pair.send_full_frame(pair.a, NODE_B, base=4)
        pair.a.start_transmit()
        pair.a.advance(64 * pair.a.retry_timeout)
        self.assertEqual(pair.a.irq_status, link.IRQ_RETRY_LIMIT)
        self.assertEqual(len(pair.a.entries), 1)
        pair.a.finish_transmit()
        self.assertEqual(pair.a.entries, [])


class SlotReload(unittest.TestCase):
    def rollover(self, pair, slot, key, phase):
        for end in (pair.a, pair.b):
            end.load_key(slot, frame.key_slot_words(key))
            end.set_phase(DOMAIN, phase)

    def test_reload_of_last_used_slot(self):
        pair = Pair()
        pair.b.grant_rx_credit(8)
        pair.send_full_frame(pair.a, NODE_B)
        pair.carry(pair.a, pair.b)
        pair.advance(pair.b.ack_delay)
        pair.carry(pair.b, pair.a)
        self.assertEqual(pair.a.entries, [])

        self.rollover(pair, frame.slot_of(DOMAIN, 0), KEY_1, 0)
        self.rollover(pair, frame.slot_of(DOMAIN, 1), KEY_2, 1)
        fetches = pair.a.fetches["tx"]

        pair.send_full_frame(pair.a, NODE_B, base=4)
        sent = pair.carry(pair.a, pair.b)
        self.assertEqual(pair.a.fetches["tx"], fetches + 1)
        cipher, h = frame.cipher_of_words(frame.key_slot_words(KEY_2))
        frame.open_frame(sent[0], cipher, h)
        self.assertEqual(pair.b.counters["RX_AUTH_FAIL"], 0)
        self.assertEqual(pair.b.counters["RX_ACCEPTED"], 2)

    def test_unchanged_slot_skips_fetch(self):
        pair = Pair()
        pair.send_full_frame(pair.a, NODE_B, base=0)
        fetches = pair.a.fetches["tx"]
        pair.send_full_frame(pair.a, NODE_B, base=4)
        self.assertEqual(pair.a.fetches["tx"], fetches)


class NonceUniqueness(unittest.TestCase):
    def test_no_iv_shared_by_different_frames(self):
        pair = Pair()
        pair.a.grant_rx_credit(16)
        pair.b.grant_rx_credit(16)
        frames = []
        for base in (0, 4):
            pair.send_full_frame(pair.a, NODE_B, base)
            pair.send_full_frame(pair.b, NODE_A, base)
        frames += pair.carry(pair.a, pair.b) + pair.carry(pair.b, pair.a)
        pair.advance(pair.a.ack_delay)
        frames += pair.carry(pair.a, pair.b) + pair.carry(pair.b, pair.a)
        pair.send_full_frame(pair.a, NODE_B, 8)
        frames += pair.carry(pair.a, pair.b, keep=lambda index, data: False)
        pair.advance(64 * pair.a.retry_timeout)
        frames += pair.carry(pair.a, pair.b) + pair.carry(pair.b, pair.a)

        kinds = {(header_of(data).sender, header_of(data).type, header_of(data).number) for data in frames}
        self.assertIn((NODE_A, frame.ACK_ONLY, 1), kinds)
        self.assertIn((NODE_A, frame.DATA, 1), kinds)
        self.assertIn((NODE_B, frame.DATA, 1), kinds)
        by_iv = {}
        for data in frames:
            by_iv.setdefault(header_of(data).iv(), set()).add(data)
        self.assertTrue(all(len(copies) == 1 for copies in by_iv.values()))
        self.assertLess(len(by_iv), len(frames))


if __name__ == "__main__":
    unittest.main()
