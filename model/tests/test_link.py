import unittest

import support
from support import DOMAIN, KEY_1, NODE_A, NODE_B, Pair, flit
from lse_model import frame, link
from lse_model.frame import NUMBER_MASK


def header_of(data):
    return frame.split(data)[0]


class Packing(unittest.TestCase):
    def setUp(self):
        self.pair = Pair()
        self.a = self.pair.a
        for peer in range(1, 6):
            self.a.write_peer(peer, enable=True, domain=DOMAIN)

    def test_four_flits_close_an_entry(self):
        for index in range(3):
            self.a.flit_in(NODE_B, flit(fill=index))
        self.assertEqual(self.a.tx_queue, type(self.a.tx_queue)())
        self.a.flit_in(NODE_B, flit(fill=3))
        self.assertEqual(self.a.tx_credit, link.INITIAL_CREDITS - 1)
        self.assertEqual(header_of(self.a.transmit()).mask, 0xF)

    def test_pack_timeout(self):
        self.a.flit_in(NODE_B, flit())
        self.a.advance(10)
        self.a.flit_in(NODE_B, flit())
        self.a.advance(self.a.pack_timeout - 11)
        self.assertIsNone(self.a.transmit())
        self.a.advance(1)
        self.assertEqual(header_of(self.a.transmit()).mask, 0x3)

    def test_fifth_peer_closes_oldest(self):
        for peer in range(1, 6):
            self.a.flit_in(peer, flit())
        sent = self.a.transmit_all()
        self.assertEqual([header_of(data).receiver for data in sent], [1])
        self.assertEqual(list(self.a.open_entries), [2, 3, 4, 5])
        self.assertEqual(self.a.tx_credit, link.INITIAL_CREDITS - 5)

    def test_interleaved_peers_fill_frames(self):
        for index in range(8):
            self.a.flit_in(1 + index % 2, flit(fill=index))
        sent = self.a.transmit_all()
        self.assertEqual([(header_of(data).receiver, header_of(data).mask) for data in sent],
                         [(1, 0xF), (2, 0xF)])

    def test_flit_without_credit(self):
        for peer in range(link.INITIAL_CREDITS):
            self.a.write_peer(peer + 100, enable=True, domain=DOMAIN)
            self.a.flit_in(peer + 100, flit())
        with self.assertRaises(link.ProtocolError):
            self.a.flit_in(NODE_B, flit())

    def test_numbers_in_order(self):
        for index in range(12):
            self.a.flit_in(NODE_B, flit(fill=index))
        numbers = [header_of(data).number for data in self.a.transmit_all()]
        self.assertEqual(numbers, [1, 2, 3])


class Numbering(unittest.TestCase):
    def setUp(self):
        self.pair = Pair()
        self.a = self.pair.a

    def close_one(self):
        self.pair.send_full_frame(self.a, NODE_B)
        return self.a.transmit_all()

    def test_disabled_peer_dropped(self):
        self.a.write_peer(NODE_B, enable=False, domain=DOMAIN)
        self.assertEqual(self.close_one(), [])
        self.assertEqual(self.a.counters["TX_DROPPED"], 1)
        self.assertEqual(self.a.tx_credit, link.INITIAL_CREDITS)

    def test_invalid_slot_dropped(self):
        self.a.set_key_valid(frame.slot_of(DOMAIN, 1), False)
        self.assertEqual(self.close_one(), [])
        self.assertEqual(self.a.counters["TX_DROPPED"], 1)

    def test_last_number_stops_transmit(self):
        self.a.write_peer(NODE_B, enable=True, domain=DOMAIN, tx_next=NUMBER_MASK - 1)
        self.assertEqual([header_of(data).number for data in self.close_one()], [NUMBER_MASK - 1])
        self.assertEqual(self.close_one(), [])
        self.assertEqual(self.a.irq_status, link.IRQ_TX_EXHAUSTED)
        self.assertEqual(self.a.irq_peer, NODE_B)
        self.assertEqual(self.a.tx_credit, link.INITIAL_CREDITS - 1)

        self.a.write_peer(NODE_B, enable=True, domain=DOMAIN, tx_next=1)
        self.assertEqual([header_of(data).number for data in self.close_one()], [1])

    def test_ack_carried_by_data_frame(self):
        b = self.pair.b
        b.grant_rx_credit(4)
        self.pair.send_full_frame(self.a, NODE_B)
        self.pair.carry(self.a, b)
        b.advance(b.ack_delay - 1)
        self.pair.send_full_frame(b, NODE_A)
        b.advance(2 * b.ack_delay)
        sent = b.transmit_all()
        self.assertEqual([(header_of(data).type, header_of(data).ack) for data in sent], [(frame.DATA, 1)])
        self.assertEqual(b.counters["TX_ACK_ONLY"], 0)

    def test_ack_only_after_delay(self):
        b = self.pair.b
        b.grant_rx_credit(4)
        self.pair.send_full_frame(self.a, NODE_B)
        self.pair.carry(self.a, b)
        b.advance(b.ack_delay - 1)
        self.assertEqual(b.transmit_all(), [])
        b.advance(1)
        sent = b.transmit_all()
        self.assertEqual([(header_of(data).type, header_of(data).mask, header_of(data).number)
                          for data in sent], [(frame.ACK_ONLY, 0, 1)])
        self.assertEqual(sent[0][16:272], frame.seal(header_of(sent[0]), bytes(256),
                                                     *frame.cipher_of_words(b.key_store[7]))[16:272])

    def test_ack_counter_exhausted(self):
        b = self.pair.b
        b.write_peer(NODE_A, enable=True, domain=DOMAIN, ack_next=NUMBER_MASK)
        b.grant_rx_credit(4)
        self.pair.send_full_frame(self.a, NODE_B)
        self.pair.carry(self.a, b)
        b.advance(b.ack_delay)
        self.assertEqual(b.transmit_all(), [])
        self.assertEqual(b.irq_status, link.IRQ_ACK_EXHAUSTED)


class Receive(unittest.TestCase):
    def setUp(self):
        self.pair = Pair()
        self.a, self.b = self.pair.a, self.pair.b

    def one_frame(self, flits=None):
        for item in flits or [flit(fill=index) for index in range(4)]:
            self.a.flit_in(NODE_B, item)
        self.a.advance(self.a.pack_timeout)
        return self.a.transmit_all()[0]

    def test_header_drops(self):
        data = self.one_frame()
        self.b.node_id = 0x23
        self.assertFalse(self.b.receive(data))
        self.b.node_id = NODE_B
        self.b.set_key_valid(frame.slot_of(DOMAIN, 1), False)
        self.assertFalse(self.b.receive(data))
        self.b.set_key_valid(frame.slot_of(DOMAIN, 1))
        self.assertFalse(self.b.receive(data, well_formed=False))
        self.assertEqual(self.b.counters["RX_HEADER_DROP"], 3)
        self.assertEqual(self.b.verdicts, [(NODE_A, False)] * 3)
        self.assertTrue(self.b.receive(data))

    def test_auth_fail_changes_nothing(self):
        self.pair.send_full_frame(self.b, NODE_A)
        self.pair.carry(self.b, self.a, keep=lambda index, data: False)
        data = bytearray(self.one_frame())
        data[8] ^= 0x01
        self.assertFalse(self.b.receive(bytes(data)))
        self.assertEqual(self.b.counters["RX_AUTH_FAIL"], 1)
        self.assertEqual(self.b.peers[NODE_A].rx_highest, 0)
        self.assertEqual(len(self.b.entries), 1)
        self.assertIsNone(self.b.peers[NODE_A].ack_due)

    def test_duplicate_while_buffer_held(self):
        first = self.one_frame()
        second = self.one_frame()
        self.b.receive(first)
        self.b.receive(first)
        self.b.receive(second)
        self.assertEqual(self.b.counters["RX_DUPLICATE"], 1)
        self.assertEqual(self.b.counters["RX_DISCARD"], 1)

    def test_smaller_ack_releases_nothing(self):
        self.b.grant_rx_credit(8)
        self.a.grant_rx_credit(8)
        for base in (0, 4):
            self.pair.send_full_frame(self.b, NODE_A, base)
        self.pair.carry(self.b, self.a)
        self.pair.send_full_frame(self.a, NODE_B)
        self.pair.carry(self.a, self.b)
        self.assertEqual(self.b.entries, [])
        stale = frame.seal(frame.Header(frame.DATA, 1, 1, NODE_A, NODE_B, 2, 1), frame.payload_of(1, [flit()]),
                           *frame.cipher_of_words(self.a.key_store[7]))
        self.b.receive(stale)
        self.assertEqual(self.b.tx_credit, link.INITIAL_CREDITS)
        self.assertEqual(self.b.peers[NODE_A].rx_highest, 2)

    def test_rx_credit_limit(self):
        self.b.grant_rx_credit(16)
        with self.assertRaises(link.ProtocolError):
            self.b.grant_rx_credit(1)


class Scoreboard(unittest.TestCase):
    def setUp(self):
        self.pair = Pair()
        self.a, self.b = self.pair.a, self.pair.b
        self.b.write_peer(0x33, enable=True, domain=DOMAIN)
        self.a.grant_rx_credit(16)

    def respond(self, tags):
        for tag in tags:
            self.b.flit_in(NODE_A, flit(frame.OPCODE_READ_RESPONSE, tag))
        self.b.advance(self.b.pack_timeout)
        self.pair.carry(self.b, self.a)

    def test_retire_only_from_the_requested_peer(self):
        self.a.flit_in(NODE_B, flit(frame.OPCODE_READ_REQUEST, 0x10))
        self.a.write_peer(0x33, enable=True, domain=DOMAIN)
        self.a.flit_in(0x33, flit(frame.OPCODE_READ_REQUEST, 0x20))
        self.respond([0x20, 0x30, 0x10, 0x10])
        self.assertEqual(self.a.retired, [0x10])
        self.assertEqual(self.a.counters["RESPONSE_DROP"], 3)
        self.assertEqual([support.frame.flit_tag(item) for _, item in self.a.delivered], [0x10])
        self.assertEqual(self.a.scoreboard, {0x20: 0x33})

    def test_newer_request_replaces_peer(self):
        self.a.write_peer(0x33, enable=True, domain=DOMAIN)
        self.a.flit_in(0x33, flit(frame.OPCODE_READ_REQUEST, 0x10))
        self.a.flit_in(NODE_B, flit(frame.OPCODE_READ_REQUEST, 0x10))
        self.respond([0x10])
        self.assertEqual(self.a.retired, [0x10])

    def test_other_opcodes_pass(self):
        self.respond([])
        self.b.flit_in(NODE_A, flit(0x77, 0x10))
        self.b.advance(self.b.pack_timeout)
        self.pair.carry(self.b, self.a)
        self.assertEqual(len(self.a.delivered), 1)
        self.assertEqual(self.a.retired, [])


class KeyLoad(unittest.TestCase):
    def setUp(self):
        self.pair = Pair()
        self.a = self.pair.a
        self.current = frame.slot_of(DOMAIN, 1)
        self.other = frame.slot_of(DOMAIN, 0)

    def test_current_phase_is_busy(self):
        self.assertTrue(self.a.slot_busy(self.current))
        self.assertTrue(self.a.key_command(self.current, 3, 0x1234))
        self.assertTrue(self.a.key_pending)
        self.assertFalse(self.a.key_command(self.other, 0, 0))
        self.assertNotEqual(self.a.key_store[self.current][3], 0x1234)

        self.a.set_phase(DOMAIN, 0)
        self.assertFalse(self.a.key_pending)
        self.assertEqual(self.a.key_store[self.current][3], 0x1234)

    def test_unacknowledged_entry_holds_slot(self):
        self.a.load_key(self.other, frame.key_slot_words(KEY_1))
        self.pair.send_full_frame(self.a, NODE_B)
        self.a.transmit_all()
        self.a.set_phase(DOMAIN, 0)
        self.assertTrue(self.a.slot_busy(self.current))
        self.assertEqual((self.a.key_busy() >> self.current) & 1, 1)

        self.a.key_command(self.current, 0, 0)
        self.a.advance(64 * self.a.retry_timeout)
        self.assertTrue(self.a.key_pending)

        self.pair.b.grant_rx_credit(4)
        self.pair.carry(self.a, self.pair.b)
        self.pair.b.advance(self.pair.b.ack_delay)
        self.pair.carry(self.pair.b, self.a)
        self.assertFalse(self.a.key_pending)
        self.assertEqual(self.a.key_store[self.current][0], 0)


if __name__ == "__main__":
    unittest.main()
