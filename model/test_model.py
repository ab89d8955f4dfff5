import unittest

import cases
import vru_model as m
from cases import flat_box, triangle
from vru_model import Block, ConfigRead, ConfigWrite, EmptyBin


def decode_word(word):
    places = []
    for place in range(m.SUR_PLACES):
        field = m.bits(word, m.SUR_PLACE_LSB + place * m.SUR_PLACE_W, m.SUR_PLACE_W)
        if field >> m.INDEX_W:
            places.append(field & ((1 << m.INDEX_W) - 1))
    return {
        "kind": m.bits(word, m.SUR_KIND_BIT, 1),
        "first": m.bits(word, m.SUR_FIRST_BIT, 1),
        "last": m.bits(word, m.SUR_LAST_BIT, 1),
        "bin": m.bits(word, m.SUR_BIN_LSB, m.BIN_ID_W),
        "places": places,
    }


def drain(block):
    words = []
    while block.stream:
        words.append(block.take_word())
    return words


class StrobeTest(unittest.TestCase):
    # size, offset, data, scratch afterwards, from 0x11223344
    CASES = [
        (1, 0, 0x000000AA, 0x112233AA),
        (1, 1, 0x0000AA00, 0x1122AA44),
        (1, 2, 0x00AA0000, 0x11AA3344),
        (1, 3, 0xAA000000, 0xAA223344),
        (2, 0, 0x0000BBCC, 0x1122BBCC),
        (2, 2, 0xBBCC0000, 0xBBCC3344),
        (4, 0, 0xDDEEFF00, 0xDDEEFF00),
    ]

    def test_taken_writes(self):
        for size, offset, data, expected in self.CASES:
            block = Block()
            block.link(ConfigWrite(m.REG_SCRATCH, 4, 0, 0x11223344).encode())
            block.link(ConfigWrite(m.REG_SCRATCH, size, offset, data | ~((0xFFFFFFFF >> (32 - 8 * size)) << (8 * offset)) & 0x55555555).encode())
            self.assertEqual(block.registers[m.REG_SCRATCH], expected, (size, offset))
            self.assertEqual(block.registers[m.REG_LINK_ERRORS], 0)

    def test_refused_writes(self):
        for size, offset, address in ((3, 0, 4), (0, 0, 4), (2, 1, 4), (4, 2, 4), (2, 3, 4), (4, 0, 5), (4, 0, 9)):
            block = Block()
            block.link(ConfigWrite(address, size, offset, 0xFFFFFFFF).encode())
            self.assertEqual(block.registers[m.REG_SCRATCH], 0)
            self.assertEqual(block.registers[m.REG_LINK_ERRORS], 1, (size, offset, address))

    def test_counter_saturates_and_clears(self):
        block = Block()
        block.link(ConfigWrite(m.REG_LINK_ERRORS, 2, 0, 0xFFFE).encode())
        for _ in range(3):
            block.link(ConfigRead(9).encode())
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 0xFFFF)
        block.link(ConfigWrite(m.REG_LINK_ERRORS, 4, 0, 0).encode())
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 0)

    def test_unlisted_bits(self):
        block = Block()
        block.link(ConfigWrite(m.REG_DEPTH_CTRL, 4, 0, 0xFFFFFFF1).encode())
        block.link(ConfigRead(m.REG_DEPTH_CTRL).encode())
        block.link(ConfigRead(m.REG_BLOCK_ID).encode())
        words = drain(block)
        self.assertEqual(words[0] >> 32, 0x1)
        self.assertEqual(words[1] >> 32, 0x56520008)
        self.assertEqual(m.bits(words[1], m.SUR_READ_ADDR_LSB, 4), m.REG_BLOCK_ID)


class CoverageTest(unittest.TestCase):
    def count_cover(self, primitives):
        counts = {}
        for primitive in primitives:
            for y in range(16):
                for x in range(16):
                    if primitive.covers(x, y):
                        counts[(x, y)] = counts.get((x, y), 0) + 1
        return counts

    def test_shared_diagonal(self):
        # square 2..10 split along its diagonal, which passes through pixel centres
        a, b, c, d = (32, 32), (160, 32), (160, 160), (32, 160)
        counts = self.count_cover([triangle(0, 0, [a, b, c], (0, 0, 0)), triangle(0, 1, [a, c, d], (0, 0, 0))])
        inside = {(x, y) for x in range(2, 10) for y in range(2, 10)}
        self.assertEqual(set(counts), inside)
        self.assertTrue(all(count == 1 for count in counts.values()))

    def test_shared_vertical_and_horizontal(self):
        left = triangle(0, 0, [(0, 0), (64, 0), (64, 64)], (0, 0, 0))
        right = triangle(0, 1, [(64, 0), (128, 64), (64, 64)], (0, 0, 0))
        below = triangle(0, 2, [(64, 64), (128, 64), (64, 128)], (0, 0, 0))
        counts = self.count_cover([left, right, below])
        self.assertTrue(all(count == 1 for count in counts.values()))
        self.assertTrue(left.covers(4, 1) is False and right.covers(4, 1))
        self.assertTrue(right.covers(5, 4) is False and below.covers(5, 4))

    def test_pixel_on_edge(self):
        # top and left edges keep their pixels, bottom and right lose them
        square = [(16, 16), (80, 16), (80, 80)], [(16, 16), (80, 80), (16, 80)]
        first, second = (triangle(0, n, list(v), (0, 0, 0)) for n, v in enumerate(square))
        self.assertTrue(first.covers(1, 1) or second.covers(1, 1))
        self.assertFalse(first.covers(5, 3) or second.covers(5, 3))
        self.assertFalse(first.covers(3, 5) or second.covers(3, 5))

    def test_bounding_box_limits_cover(self):
        primitive = flat_box(0, 0, 3, 5, 7, 8, 0)
        counts = self.count_cover([primitive])
        self.assertEqual(set(counts), {(x, y) for x in range(3, 6) for y in range(7, 9)})


class DepthTest(unittest.TestCase):
    TABLE = [
        (m.DEPTH_NEVER, (False, False, False)),
        (m.DEPTH_LESS, (True, False, False)),
        (m.DEPTH_EQUAL, (False, True, False)),
        (m.DEPTH_LESS_EQUAL, (True, True, False)),
        (m.DEPTH_GREATER, (False, False, True)),
        (m.DEPTH_NOT_EQUAL, (True, False, True)),
        (m.DEPTH_GREATER_EQUAL, (False, True, True)),
        (m.DEPTH_ALWAYS, (True, True, True)),
    ]

    def test_functions(self):
        for function, (below, equal, above) in self.TABLE:
            self.assertEqual(m.depth_passes(function, 4, 5), below, function)
            self.assertEqual(m.depth_passes(function, 5, 5), equal, function)
            self.assertEqual(m.depth_passes(function, 6, 5), above, function)

    def survivors(self, function, depths, clear=0xFFFFFF, write_enable=True):
        block = Block()
        block.link(cases.depth_control(function, write_enable).encode())
        block.link(ConfigWrite(m.REG_CLEAR_DEPTH, 4, 0, clear).encode())
        for index, depth in enumerate(depths):
            block.link(flat_box(3, index, 0, 3, 0, 1, depth, first=index == 0, last=index == len(depths) - 1).encode())
        return decode_word(drain(block)[0])["places"]

    def test_sequential_outcome(self):
        self.assertEqual(self.survivors(m.DEPTH_LESS, [10, 10, 9, 12]), [2])
        self.assertEqual(self.survivors(m.DEPTH_LESS_EQUAL, [10, 10, 11]), [1])
        self.assertEqual(self.survivors(m.DEPTH_GREATER, [10, 10, 9], clear=0), [0])
        self.assertEqual(self.survivors(m.DEPTH_EQUAL, [10, 7, 7], clear=7), [2])
        self.assertEqual(self.survivors(m.DEPTH_NOT_EQUAL, [10, 10, 11]), [2])
        self.assertEqual(self.survivors(m.DEPTH_NEVER, [1, 2]), [])
        self.assertEqual(self.survivors(m.DEPTH_ALWAYS, [1, 2], write_enable=False), [])
        self.assertEqual(self.survivors(m.DEPTH_LESS, [0x10, 0x20], clear=0x18), [0])

    def test_plane_depth_and_limits(self):
        primitive = flat_box(0, 0, 0, 15, 0, 15, 0)
        primitive.plane = ((100 << 8) + 0x80, -(3 << 8), 1 << 7)
        self.assertEqual(primitive.depth(2, 3), (100 * 256 + 0x80 - 6 * 256 + 3 * 128) >> 8)
        primitive.plane = (-(1 << 8), 0, 0)
        self.assertEqual(primitive.depth(0, 0), 0)
        primitive.plane = ((1 << 31) - 1, (1 << 23) - 1, (1 << 23) - 1)
        self.assertEqual(primitive.depth(15, 15), ((1 << 31) - 1 + 30 * ((1 << 23) - 1)) >> 8)

    def test_configuration_taken_at_open(self):
        block = Block()
        block.link(flat_box(1, 0, 0, 3, 0, 1, 10, first=True).encode())
        block.link(cases.depth_control(m.DEPTH_GREATER).encode())
        block.link(flat_box(1, 1, 0, 3, 0, 1, 5, last=True).encode())
        self.assertEqual(decode_word(drain(block)[0])["places"], [1])


class StreamTest(unittest.TestCase):
    def test_word_packing(self):
        for count, shape in ((0, [[]]), (1, [[0]]), (4, [[0, 1, 2, 3]]), (5, [[0, 1, 2, 3], [4]]), (9, [[0, 1, 2, 3], [4, 5, 6, 7], [8]])):
            words = [decode_word(word) for word in m.survivor_words(12, list(range(count)))]
            self.assertEqual([word["places"] for word in words], shape)
            self.assertEqual([word["first"] for word in words], [1] + [0] * (len(words) - 1))
            self.assertEqual([word["last"] for word in words], [0] * (len(words) - 1) + [1])
            self.assertTrue(all(word["bin"] == 12 and word["kind"] == 0 for word in words))

    def test_ascending_order(self):
        block = Block()
        for n, index in enumerate([900, 3, 512, 40, 7]):
            block.link(flat_box(2, index, n, n, 0, 0, 1, first=n == 0, last=n == 4).encode())
        words = [decode_word(word) for word in drain(block)]
        self.assertEqual(words[0]["places"] + words[1]["places"], [3, 7, 40, 512, 900])

    def test_close_order_and_reads(self):
        block = Block()
        block.link(flat_box(1, 0, 0, 0, 0, 0, 1, first=True).encode())
        block.link(flat_box(2, 0, 0, 0, 0, 0, 1, first=True).encode())
        block.link(ConfigRead(m.REG_SCRATCH).encode())
        block.link(flat_box(2, 1, 1, 1, 0, 0, 1, last=True).encode())
        block.link(EmptyBin(3).encode())
        block.link(flat_box(1, 1, 1, 1, 0, 0, 1, last=True).encode())
        block.link(ConfigRead(11).encode())
        block.link(ConfigRead(m.REG_LINK_ERRORS).encode())
        words = drain(block)
        self.assertEqual([decode_word(word)["bin"] for word in words[:3]], [2, 3, 1])
        self.assertEqual(words[3], m.read_response(11, 0))
        self.assertEqual(words[4], m.read_response(m.REG_LINK_ERRORS, 2))

    def test_link_errors(self):
        block = Block()
        block.link(flat_box(5, 0, 0, 0, 0, 0, 1, last=True).encode())
        block.link(flat_box(6, 0, 0, 0, 0, 0, 1, first=True).encode())
        block.link(flat_box(6, 1, 0, 0, 0, 0, 1, first=True).encode())
        block.link(EmptyBin(6).encode())
        block.link(flat_box(6, 2, 0, 0, 0, 0, 0, last=True).encode())
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 3)
        self.assertEqual(decode_word(drain(block)[0])["places"], [2])

    def test_too_many_open_bins(self):
        block = Block()
        for bin_id in range(m.NUM_SLICES):
            block.link(flat_box(bin_id, 0, 0, 0, 0, 0, 1, first=True).encode())
        with self.assertRaises(m.ProtocolError):
            block.link(flat_box(99, 0, 0, 0, 0, 0, 1, first=True).encode())

    def test_packet_round_trip(self):
        for primitive in (triangle(513, 1023, [(-90, 300), (250, -70), (10, 10)], (-5, -(1 << 23), (1 << 23) - 1), True, True),
                          flat_box(0, 0, 0, 15, 0, 15, (1 << 23) - 1)):
            self.assertEqual(m.decode(primitive.encode()), primitive)
        self.assertLess(cases.triangle(0, 0, [(0, 0), (4000, 0), (0, 4000)], (0, 0, 0)).encode(), 1 << m.PRI_W)


class PassTwoTest(unittest.TestCase):
    def setUp(self):
        self.block = Block()
        self.block.link(flat_box(4, 8, 0, 7, 0, 1, 10, first=True).encode())
        self.block.link(flat_box(4, 9, 4, 7, 0, 0, 5).encode())
        for n in range(2, 7):
            self.block.link(flat_box(4, 20 + n, n, n, 8, 8, 1).encode())
        self.block.link(flat_box(4, 30, 15, 15, 15, 15, 1, last=True).encode())
        self.bin = self.block.bins[0]

    def test_masks(self):
        self.assertEqual(self.bin.survivors, [8, 9, 22, 23, 24, 25, 26, 30])
        self.assertEqual(self.block.pass_two(self.bin, 0, 8, 0xFF), 0xFF)
        self.assertEqual(self.block.pass_two(self.bin, 1, 8, 0xFF), 0xF0)
        self.assertEqual(self.block.pass_two(self.bin, 1, 9, 0xFF), 0x0F)
        self.assertEqual(self.block.pass_two(self.bin, 1, 9, 0x05), 0x05)
        self.assertEqual(self.block.pass_two(self.bin, 31, 30, 0xFF), 0x80)
        self.assertEqual(self.block.registers[m.REG_P2_ERRORS], 0)

    def test_release_before_list_left(self):
        self.block.take_word()
        self.assertEqual(self.block.pass_two(self.bin, 0, 8, 0x01, release=True), 0x01)
        self.assertTrue(self.bin.can_answer)
        self.block.take_word()
        self.assertTrue(self.bin.freed)
        self.assertEqual(self.block.pass_two(self.bin, 0, 8, 0x01), 0)
        self.assertEqual(self.block.registers[m.REG_P2_ERRORS], 1)

    def test_zero_survivor_bin_frees_itself(self):
        self.block.link(EmptyBin(5).encode())
        empty = self.block.bins[1]
        drain(self.block)
        self.assertTrue(empty.freed)
        self.block.pass_two(empty, 0, 0, 0, release=True)
        self.assertEqual(self.block.registers[m.REG_P2_ERRORS], 1)

    def test_write_wins_over_count(self):
        drain(self.block)
        self.block.pass_two(self.bin, 0, 8, 0x01, release=True)
        write = ConfigWrite(m.REG_P2_ERRORS, 2, 0, 7)
        self.block.pass_two(self.bin, 0, 8, 0x01, config_write=write)
        self.assertEqual(self.block.registers[m.REG_P2_ERRORS], 7)


class SliceMaskTest(unittest.TestCase):
    """SLICE_MASK at address 6, new in release 1.2."""

    def mask_write(self, block, data, size=4, offset=0):
        block.link(ConfigWrite(m.REG_SLICE_MASK, size, offset, data).encode())
        return block.registers[m.REG_SLICE_MASK]

    def read(self, block, address):
        block.link(ConfigRead(address).encode())
        return block.stream.pop() >> m.SUR_READ_DATA_LSB

    def deal_empty_bins(self, block, count, first=0):
        for n in range(count):
            block.link(EmptyBin(first + n).encode())
        return [bin_.slice for bin_ in block.bins[-count:]]

    def test_reset_value(self):
        for slices, value in ((8, 0xFF), (6, 0x3F), (1, 0x01)):
            block = Block(num_slices=slices)
            self.assertEqual(self.read(block, m.REG_SLICE_MASK), value)
            self.assertEqual(self.read(block, m.REG_BLOCK_ID), 0x56520000 | slices)
            self.assertEqual(block.registers[m.REG_LINK_ERRORS], 0)
        block = Block()
        self.mask_write(block, 0x21)
        block.reset()
        self.assertEqual(block.slice_mask, 0xFF)
        self.assertEqual(self.deal_empty_bins(block, 2), [0, 1])

    def test_writes_follow_the_strobes(self):
        block = Block()
        self.assertEqual(self.mask_write(block, 0xFFFF0F0F), 0x0F)
        self.assertEqual(self.mask_write(block, 0x000000F0, 1, 0), 0xF0)
        # a taken write whose strobes miss byte 0 leaves the mask as it is
        for size, offset in ((1, 1), (1, 2), (1, 3), (2, 2)):
            self.assertEqual(self.mask_write(block, 0xFFFFFFFF, size, offset), 0xF0, (size, offset))
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 0)
        # an illegal size or offset is counted as for any register
        for size, offset in ((3, 0), (2, 1), (4, 2), (0, 0)):
            self.assertEqual(self.mask_write(block, 0x01, size, offset), 0xF0, (size, offset))
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 4)

    def test_write_that_leaves_no_slice_is_refused(self):
        block = Block()
        self.mask_write(block, 0x81)
        for data, size in ((0, 4), (0xFFFFFF00, 4), (0x00, 1), (0x0000FF00, 2)):
            self.assertEqual(self.mask_write(block, data, size), 0x81, hex(data))
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 4)
        # bits of slices that are not built do not count
        block = Block(num_slices=6)
        self.assertEqual(self.mask_write(block, 0xC0), 0x3F)
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 1)
        self.assertEqual(self.mask_write(block, 0xC4), 0x04)
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 1)

    def test_reads_and_refused_addresses(self):
        block = Block()
        self.mask_write(block, 0x5A)
        block.link(ConfigRead(m.REG_SLICE_MASK).encode())
        self.assertEqual(block.stream.pop(), m.read_response(m.REG_SLICE_MASK, 0x5A))
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 0)
        for address in range(7, 16):
            self.assertEqual(self.read(block, address), 0, address)
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 9)
        for address in [m.REG_BLOCK_ID] + list(range(7, 16)):
            block.link(ConfigWrite(address, 4, 0, 0xFF).encode())
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 19)
        self.assertEqual(block.slice_mask, 0x5A)

    def test_release_1_1_1_has_no_register_at_6(self):
        block = Block(release="1.1.1")
        block.link(ConfigWrite(m.REG_SLICE_MASK, 4, 0, 0x01).encode())
        self.assertEqual(self.read(block, m.REG_SLICE_MASK), 0)
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 2)
        self.assertEqual(self.deal_empty_bins(block, 3), [0, 1, 2])

    def test_dealing_with_a_mask(self):
        block = Block()
        self.assertEqual(self.deal_empty_bins(block, 3), [0, 1, 2])
        self.mask_write(block, 0x25)
        # the next bin counts up from the slice after the previous one (3)
        self.assertEqual(self.deal_empty_bins(block, 4, 10), [5, 0, 2, 5])
        # a slice with an open bin is passed over
        block.link(flat_box(20, 0, 0, 0, 0, 0, 1, first=True).encode())
        self.assertEqual(block.bins[-1].slice, 0)
        self.assertEqual(self.deal_empty_bins(block, 3, 30), [2, 5, 2])
        block.link(flat_box(20, 1, 0, 0, 0, 0, 1, last=True).encode())
        self.assertEqual(self.deal_empty_bins(block, 1, 40), [5])
        self.assertEqual(self.deal_empty_bins(block, 1, 41), [0])

    def test_write_and_next_bin(self):
        block = Block()
        self.mask_write(block, 0x80)
        block.link(EmptyBin(1).encode())
        self.mask_write(block, 0x02)
        block.link(EmptyBin(2).encode())
        self.assertEqual([bin_.slice for bin_ in block.bins], [7, 1])

    def test_open_bin_limit(self):
        block = Block()
        self.mask_write(block, 0x01)
        block.link(flat_box(1, 0, 0, 0, 0, 0, 1, first=True).encode())
        with self.assertRaises(m.ProtocolError):
            block.link(flat_box(2, 0, 0, 0, 0, 0, 1, first=True).encode())

    def test_lowered_mask_drains_open_bins(self):
        block = Block()
        for bin_id in range(3):
            block.link(flat_box(bin_id, bin_id, bin_id, bin_id, 0, 0, 1, first=True).encode())
        self.assertEqual([bin_.slice for bin_ in block.bins], [0, 1, 2])
        self.mask_write(block, 0x09)
        self.assertEqual(block.registers[m.REG_LINK_ERRORS], 0)
        # three bins are open and the mask has two slices: no bin may open
        with self.assertRaises(m.ProtocolError):
            block.link(EmptyBin(9).encode())
        # the bins of the slices whose bits cleared still close and stream
        block.link(flat_box(1, 11, 0, 0, 0, 0, 1, last=True).encode())
        with self.assertRaises(m.ProtocolError):
            block.link(EmptyBin(9).encode())
        block.link(flat_box(2, 12, 0, 0, 0, 0, 1, last=True).encode())
        block.link(EmptyBin(9).encode())
        self.assertEqual(block.bins[-1].slice, 3)
        block.link(flat_box(0, 10, 0, 0, 0, 0, 1, last=True).encode())
        words = [decode_word(word) for word in drain(block)]
        self.assertEqual([(word["bin"], word["places"]) for word in words], [(1, [1, 11]), (2, [2, 12]), (9, []), (0, [0])])


class VectorFileTest(unittest.TestCase):
    def test_cases_are_small_and_well_formed(self):
        total = 0
        for name, words in cases.all_cases():
            self.assertTrue(all(0 <= word < 1 << m.PRI_W for word in words), name)
            total += len(words) * (m.PRI_W // 4 + 1) + len(m.run(words)) * (m.SUR_W // 4 + 1)
        self.assertLess(total, 200 * 1024)


if __name__ == "__main__":
    unittest.main()
