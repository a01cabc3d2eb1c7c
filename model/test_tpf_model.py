import unittest

import tpf_model as tpf


def quad(stream_key, u_texels, v_texels, lod=0, desc=0, dudx=0x400, dvdx=0, dudy=0, dvdy=0x100):
    return tpf.Quad(qid=stream_key << 8, u=u_texels << 8, v=v_texels << 8, dudx=dudx, dvdx=dvdx,
                    dudy=dudy, dvdy=dvdy, lod=lod << 4, desc=desc)


class AddressTest(unittest.TestCase):
    def setUp(self):
        self.descriptor = tpf.Descriptor(base=0x1000, w_log2=2, h_log2=1, max_lod=3, valid=True)

    def test_mip_offsets(self):
        self.assertEqual([self.descriptor.mip_offset(level) for level in range(4)], [0, 8, 10, 11])

    def test_level_zero(self):
        # tile 5, morton 0b011001
        self.assertEqual(tpf.block_address(self.descriptor, 13, 10, 0), 0x1159)

    def test_level_one(self):
        # mip offset 8 tiles, morton 0b011011
        self.assertEqual(tpf.block_address(self.descriptor, 5, 3, 1), 0x121B)

    def test_bounds(self):
        self.assertTrue(self.descriptor.in_bounds(15, 7, 1))
        self.assertFalse(self.descriptor.in_bounds(16, 0, 1))
        self.assertFalse(self.descriptor.in_bounds(-1, 0, 0))
        self.assertFalse(self.descriptor.in_bounds(0, 0, 4))

    def test_wrap(self):
        descriptor = tpf.Descriptor(base=0xFFFFFFF0, w_log2=0, h_log2=0, max_lod=0, valid=True)
        self.assertEqual(tpf.block_address(descriptor, 7, 7, 0), 0x2F)

    def test_config_word(self):
        self.assertEqual(self.descriptor.config_word(), 0x80000312)
        self.assertEqual(tpf.Descriptor.from_words(0x80000312, 0x1000), self.descriptor)


class DecodeTest(unittest.TestCase):
    def test_stream_index(self):
        self.assertEqual(tpf.stream_index(0x9A3, 5), 0x0F)
        self.assertEqual(tpf.stream_tag(0x9A3), 0x9)

    def test_quad_round_trip(self):
        original = quad(0x9A3, 1000, 77, lod=2, desc=5, dudx=-3, dvdx=0x1FFFF, dudy=-0x20000, dvdy=1)
        self.assertEqual(tpf.Quad.unpack(original.pack()), original)

    def test_footprint(self):
        shape = tpf.footprint(quad(1, 0, 0))
        self.assertEqual((shape.major_x, shape.aniso, shape.step_x, shape.step_y), (True, 2, 1, 0))
        shape = tpf.footprint(quad(1, 0, 0, dudx=0x100, dvdx=0, dudy=-0x300, dvdy=-0x300))
        self.assertEqual((shape.major_x, shape.aniso, shape.step_x, shape.step_y), (False, 2, -1, -1))
        shape = tpf.footprint(quad(1, 0, 0, dudx=0x100, dvdy=0x100))
        self.assertEqual((shape.aniso, shape.step_x, shape.step_y), (0, 0, 0))

    def test_tag_parity(self):
        self.assertEqual(tpf.tag_word(0x2000), (1 << 27) | 0x2000)
        self.assertEqual(tpf.tag_word(0x0003), 0x0003)


class ConfidenceTest(unittest.TestCase):
    def test_steps_and_candidates(self):
        predictor = tpf.StreamPredictor(lanes=2)
        confidences = []
        for step in range(18):
            prediction = predictor.step(quad(0x123, 4 * (10 + step), 8))
            confidences.append(prediction.entry.conf)
        self.assertEqual(confidences, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15, 15])

        # conf 15, trend (1, 0): distance 8, lanes along +x
        blocks = [(c.bx, c.by) for c in prediction.candidates]
        self.assertEqual(blocks, [(27 + 8, 2), (27 + 9, 2)])

    def test_first_candidates_at_four(self):
        predictor = tpf.StreamPredictor(lanes=2)
        counts = [len(predictor.step(quad(0x55, 4 * step, 0)).candidates) for step in range(6)]
        self.assertEqual(counts, [0, 0, 0, 0, 2, 2])

    def test_redirect(self):
        predictor = tpf.StreamPredictor(lanes=2)
        for step in range(6):
            predictor.step(quad(0x55, 4 * step, 0))
        prediction = predictor.step(quad(0x55, 400, 0))
        self.assertTrue(prediction.redirect)
        self.assertEqual(prediction.entry.conf, 0)
        self.assertEqual(predictor.epoch[prediction.index], 1)


class StagingTest(unittest.TestCase):
    def test_victim_and_pending(self):
        buffer = tpf.StagingBuffer()
        addresses = [0x40 * k + 5 for k in range(5)]
        slots = [buffer.allocate(address) for address in addresses[:4]]
        self.assertEqual(slots, [0, 1, 2, 3])
        self.assertEqual(buffer.allocate(addresses[4]), "ALL_PENDING")
        self.assertEqual(buffer.allocate(addresses[0]), tpf.PENDING)
        for _ in range(4):
            number = buffer.issue()
            buffer.fill(number, number)
        self.assertEqual(buffer.demand(addresses[2]), (True, 2))

        # round robin from way 0
        self.assertEqual(buffer.allocate(addresses[4]), 0)
        self.assertEqual(buffer.slots[0].way, 0)
        self.assertEqual(buffer.demand(addresses[0]), (False, None))
        self.assertEqual(buffer.live_slots(), 1)
        self.assertEqual(buffer.demand(addresses[4]), (False, None))
        self.assertEqual(buffer.live_slots(), 0)

    def test_invalidate_discards_sent(self):
        buffer = tpf.StagingBuffer()
        number = buffer.allocate(0x1234)
        self.assertEqual(buffer.issue(), number)
        self.assertEqual(buffer.request_word(number), 0x1234)
        buffer.invalidate()
        self.assertTrue(buffer.busy())
        buffer.fill(number, "old")
        self.assertFalse(buffer.busy())
        self.assertEqual(buffer.demand(0x1234), (False, None))
        with self.assertRaises(ValueError):
            buffer.fill(number, "again")


if __name__ == "__main__":
    unittest.main()
