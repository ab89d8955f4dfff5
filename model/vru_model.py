#!/usr/bin/env python3
"""Reference model of Douro-VRU at the level of link packets and stream words.

The model follows doc/interface.rst. It has no clock: a link packet takes
effect when it is given to the model, a bin is tested and resolved when it
closes, and its survivor words join the stream at once. Tags depend on how
bins are dealt, which the model does not predict in full (slots and FIFO room
depend on timing), so it writes them as zero. It does predict the slice that
the dealer gives a bin by the slice mask and the open bins alone, which is the
slice that the bin takes whenever every slice in the mask without an open bin
has a free slot and room in its FIFO.

Release 1.2 adds SLICE_MASK at address 6. The committed cases in tests/cases
are written with that register map (release="1.2"); release="1.1.1" gives the
map of the earlier releases, in which address 6 has no register.
"""

import argparse
import sys
from dataclasses import dataclass, field

# block size
NUM_SLICES = 8
NUM_SLOTS = 2

# bin geometry
BIN_SIZE = 16
NUM_LANES = 8
NUM_WORDS = 32

# field widths
INDEX_W = 10
BIN_ID_W = 10
DEPTH_W = 24
EDGE_A_W = 20
EDGE_C_W = 28
EDGE_W = 2 * EDGE_A_W + EDGE_C_W
PLANE_C_W = 32
PLANE_A_W = 24
PLANE_FRAC_W = 8
PRI_W = 352
SUR_W = 64
P2_W = 64

KIND_PRIMITIVE = 0
KIND_EMPTY_BIN = 1
KIND_CFG_WRITE = 2
KIND_CFG_READ = 3

# link packet fields
PRI_FIRST_BIT = 2
PRI_LAST_BIT = 3
PRI_BIN_LSB = 4
PRI_INDEX_LSB = 14
PRI_XMIN_LSB = 24
PRI_XMAX_LSB = 28
PRI_YMIN_LSB = 32
PRI_YMAX_LSB = 36
PRI_EDGE0_LSB = 40
PRI_PLANE_LSB = PRI_EDGE0_LSB + 3 * EDGE_W
CFG_ADDR_LSB = 4
CFG_SIZE_LSB = 8
CFG_OFFSET_LSB = 11
CFG_DATA_LSB = 32

# configuration registers
REG_DEPTH_CTRL = 0
REG_CLEAR_DEPTH = 1
REG_LINK_ERRORS = 2
REG_P2_ERRORS = 3
REG_SCRATCH = 4
REG_BLOCK_ID = 5
REG_SLICE_MASK = 6

# releases: 1.2 adds SLICE_MASK
RELEASES = ("1.1.1", "1.2")
RELEASE = "1.2"

WRITABLE_BITS = {
    REG_DEPTH_CTRL: 0x0000000F,
    REG_CLEAR_DEPTH: 0x00FFFFFF,
    REG_LINK_ERRORS: 0x0000FFFF,
    REG_P2_ERRORS: 0x0000FFFF,
    REG_SCRATCH: 0xFFFFFFFF,
}
RESET_VALUES = {
    REG_DEPTH_CTRL: 0x00000009,
    REG_CLEAR_DEPTH: 0x00FFFFFF,
    REG_LINK_ERRORS: 0,
    REG_P2_ERRORS: 0,
    REG_SCRATCH: 0,
}
BLOCK_ID_VALUE = (0x5652 << 16) | NUM_SLICES
COUNTER_MAX = 0xFFFF

# depth functions
DEPTH_NEVER = 0
DEPTH_LESS = 1
DEPTH_EQUAL = 2
DEPTH_LESS_EQUAL = 3
DEPTH_GREATER = 4
DEPTH_NOT_EQUAL = 5
DEPTH_GREATER_EQUAL = 6
DEPTH_ALWAYS = 7

DEPTH_MAX = (1 << DEPTH_W) - 1

# survivor stream word fields
SUR_KIND_BIT = 0
SUR_FIRST_BIT = 1
SUR_LAST_BIT = 2
SUR_TAG_LSB = 3
SUR_BIN_LSB = 9
SUR_PLACE_LSB = 20
SUR_PLACE_W = INDEX_W + 1
SUR_PLACES = 4
SUR_READ_ADDR_LSB = 8
SUR_READ_DATA_LSB = 32

# pass-two request fields
P2_VALID_BIT = 0
P2_RELEASE_BIT = 1
P2_TAG_LSB = 2
P2_WORD_LSB = 8
P2_INDEX_LSB = 13
P2_COVER_LSB = 23


class ProtocolError(Exception):
    """Stimulus that breaks a rule the binner or shader must keep."""


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def lane_and_word(x, y):
    return (x % 4) + 4 * (y % 2), 4 * (y // 2) + (x // 4)


def depth_passes(function, new, stored):
    return [
        False,
        new < stored,
        new == stored,
        new <= stored,
        new > stored,
        new != stored,
        new >= stored,
        True,
    ][function]


# link packets

@dataclass
class Primitive:
    bin: int
    index: int
    box: tuple
    edges: list
    plane: tuple
    first: bool = False
    last: bool = False

    def covers(self, x, y):
        xmin, xmax, ymin, ymax = self.box
        if not (xmin <= x <= xmax and ymin <= y <= ymax):
            return False
        return all(a * x + b * y + c >= 0 for a, b, c in self.edges)

    def depth(self, x, y):
        c, a, b = self.plane
        return min(max((c + a * x + b * y) >> PLANE_FRAC_W, 0), DEPTH_MAX)

    def encode(self):
        word = KIND_PRIMITIVE
        word |= int(self.first) << PRI_FIRST_BIT
        word |= int(self.last) << PRI_LAST_BIT
        word |= self.bin << PRI_BIN_LSB
        word |= self.index << PRI_INDEX_LSB
        for lsb, value in zip((PRI_XMIN_LSB, PRI_XMAX_LSB, PRI_YMIN_LSB, PRI_YMAX_LSB), self.box):
            word |= value << lsb
        for k, (a, b, c) in enumerate(self.edges):
            lsb = PRI_EDGE0_LSB + k * EDGE_W
            word |= unsigned(a, EDGE_A_W) << lsb
            word |= unsigned(b, EDGE_A_W) << (lsb + EDGE_A_W)
            word |= unsigned(c, EDGE_C_W) << (lsb + 2 * EDGE_A_W)
        c, a, b = self.plane
        word |= unsigned(c, PLANE_C_W) << PRI_PLANE_LSB
        word |= unsigned(a, PLANE_A_W) << (PRI_PLANE_LSB + PLANE_C_W)
        word |= unsigned(b, PLANE_A_W) << (PRI_PLANE_LSB + PLANE_C_W + PLANE_A_W)
        return word


@dataclass
class EmptyBin:
    bin: int

    def encode(self):
        return KIND_EMPTY_BIN | (self.bin << PRI_BIN_LSB)


@dataclass
class ConfigWrite:
    address: int
    size: int
    offset: int
    data: int

    def encode(self):
        word = KIND_CFG_WRITE
        word |= self.address << CFG_ADDR_LSB
        word |= self.size << CFG_SIZE_LSB
        word |= self.offset << CFG_OFFSET_LSB
        word |= self.data << CFG_DATA_LSB
        return word


@dataclass
class ConfigRead:
    address: int

    def encode(self):
        return KIND_CFG_READ | (self.address << CFG_ADDR_LSB)


def decode(word):
    kind = bits(word, 0, 2)
    if kind == KIND_PRIMITIVE:
        edges = []
        for k in range(3):
            lsb = PRI_EDGE0_LSB + k * EDGE_W
            edges.append((
                signed(bits(word, lsb, EDGE_A_W), EDGE_A_W),
                signed(bits(word, lsb + EDGE_A_W, EDGE_A_W), EDGE_A_W),
                signed(bits(word, lsb + 2 * EDGE_A_W, EDGE_C_W), EDGE_C_W),
            ))
        plane = (
            signed(bits(word, PRI_PLANE_LSB, PLANE_C_W), PLANE_C_W),
            signed(bits(word, PRI_PLANE_LSB + PLANE_C_W, PLANE_A_W), PLANE_A_W),
            signed(bits(word, PRI_PLANE_LSB + PLANE_C_W + PLANE_A_W, PLANE_A_W), PLANE_A_W),
        )
        box = tuple(bits(word, lsb, 4) for lsb in (PRI_XMIN_LSB, PRI_XMAX_LSB, PRI_YMIN_LSB, PRI_YMAX_LSB))
        return Primitive(
            bin=bits(word, PRI_BIN_LSB, BIN_ID_W),
            index=bits(word, PRI_INDEX_LSB, INDEX_W),
            box=box,
            edges=edges,
            plane=plane,
            first=bool(bits(word, PRI_FIRST_BIT, 1)),
            last=bool(bits(word, PRI_LAST_BIT, 1)),
        )
    if kind == KIND_EMPTY_BIN:
        return EmptyBin(bits(word, PRI_BIN_LSB, BIN_ID_W))
    if kind == KIND_CFG_WRITE:
        return ConfigWrite(
            address=bits(word, CFG_ADDR_LSB, 4),
            size=bits(word, CFG_SIZE_LSB, 3),
            offset=bits(word, CFG_OFFSET_LSB, 2),
            data=bits(word, CFG_DATA_LSB, 32),
        )
    return ConfigRead(bits(word, CFG_ADDR_LSB, 4))


# stream words

def survivor_word(bin_id, indices, first, last):
    word = (int(first) << SUR_FIRST_BIT) | (int(last) << SUR_LAST_BIT)
    word |= bin_id << SUR_BIN_LSB
    for place, index in enumerate(indices):
        word |= (index | (1 << INDEX_W)) << (SUR_PLACE_LSB + place * SUR_PLACE_W)
    return word


def read_response(address, value):
    word = (1 << SUR_KIND_BIT) | (1 << SUR_FIRST_BIT) | (1 << SUR_LAST_BIT)
    return word | (address << SUR_READ_ADDR_LSB) | (value << SUR_READ_DATA_LSB)


def survivor_words(bin_id, survivors):
    if not survivors:
        return [survivor_word(bin_id, [], True, True)]
    groups = [survivors[i:i + SUR_PLACES] for i in range(0, len(survivors), SUR_PLACES)]
    return [survivor_word(bin_id, group, n == 0, n == len(groups) - 1) for n, group in enumerate(groups)]


# bins

@dataclass
class TileWord:
    depth: int = 0
    index: int = 0
    valid: bool = False


@dataclass
class Bin:
    bin: int
    function: int
    write_enable: bool
    clear_depth: int
    slice: int = 0
    tile: dict = field(default_factory=dict)
    survivors: list = field(default_factory=list)
    words_left: int = 0
    released: bool = False
    freed: bool = False
    can_answer: bool = False

    def test(self, primitive):
        for y in range(BIN_SIZE):
            for x in range(BIN_SIZE):
                if not primitive.covers(x, y):
                    continue
                word = self.tile.setdefault(lane_and_word(x, y), TileWord())
                stored = word.depth if word.valid else self.clear_depth
                new = primitive.depth(x, y)
                if self.write_enable and depth_passes(self.function, new, stored):
                    word.depth, word.index, word.valid = new, primitive.index, True

    def resolve(self):
        self.survivors = sorted({word.index for word in self.tile.values() if word.valid})
        self.can_answer = True
        return survivor_words(self.bin, self.survivors)

    def mask(self, word_number, index, cover):
        mask = 0
        for lane in range(NUM_LANES):
            word = self.tile.get((lane, word_number))
            if cover >> lane & 1 and word is not None and word.valid and word.index == index:
                mask |= 1 << lane
        return mask


class Block:
    """One Douro-VRU block seen from its ports.

    num_slices is the built slice count (BLOCK_ID), and release chooses the
    register map: "1.2" has SLICE_MASK at address 6, "1.1.1" has not.
    """

    def __init__(self, num_slices=NUM_SLICES, release=RELEASE):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        if not 1 <= num_slices <= NUM_SLICES:
            raise ValueError(f"{num_slices} slices")
        self.num_slices = num_slices
        self.release = release
        self.built = (1 << num_slices) - 1
        self.writable = dict(WRITABLE_BITS)
        self.reset_values = dict(RESET_VALUES)
        if release != "1.1.1":
            self.writable[REG_SLICE_MASK] = self.built
            self.reset_values[REG_SLICE_MASK] = self.built
        self.reset()

    def reset(self):
        self.registers = dict(self.reset_values)
        self.open_bins = {}
        self.stream = []
        self.pending = []
        self.bins = []
        self.pointer = 0

    # registers

    @property
    def slice_mask(self):
        """Slices that can take a bin: every built slice before release 1.2."""
        return self.registers.get(REG_SLICE_MASK, self.built)

    def read_register(self, address):
        if address == REG_BLOCK_ID:
            return (0x5652 << 16) | self.num_slices
        return self.registers.get(address)

    def count_link_error(self):
        self.registers[REG_LINK_ERRORS] = min(self.registers[REG_LINK_ERRORS] + 1, COUNTER_MAX)

    def count_p2_error(self):
        self.registers[REG_P2_ERRORS] = min(self.registers[REG_P2_ERRORS] + 1, COUNTER_MAX)

    def config_write(self, packet):
        size, offset = packet.size, packet.offset
        if size not in (1, 2, 4) or offset % size or packet.address not in self.writable:
            self.count_link_error()
            return False
        strobes = ((1 << size) - 1) << offset
        byte_mask = sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)
        old = self.registers[packet.address]
        new = (old & ~byte_mask) | (packet.data & byte_mask)
        new &= self.writable[packet.address]
        if packet.address == REG_SLICE_MASK and new == 0:
            # no built slice left: no bin could be dealt, so the write is refused
            self.count_link_error()
            return False
        self.registers[packet.address] = new
        return True

    def config_read(self, packet):
        if self.open_bins:
            self.count_link_error()
            return
        value = self.read_register(packet.address)
        if value is None:
            self.count_link_error()
            value = 0
        self.push(read_response(packet.address, value), None)

    # link

    def link(self, word):
        """Take one link packet, given as its 352-bit integer."""
        packet = decode(word)
        if isinstance(packet, ConfigWrite):
            self.config_write(packet)
        elif isinstance(packet, ConfigRead):
            self.config_read(packet)
        elif isinstance(packet, EmptyBin):
            if packet.bin in self.open_bins:
                self.count_link_error()
                return
            self.close(self.open_bin(packet.bin))
        elif packet.first:
            if packet.bin in self.open_bins:
                self.count_link_error()
                return
            bin_ = self.open_bin(packet.bin)
            bin_.test(packet)
            if packet.last:
                self.close(bin_)
        else:
            bin_ = self.open_bins.get(packet.bin)
            if bin_ is None:
                self.count_link_error()
                return
            bin_.test(packet)
            if packet.last:
                del self.open_bins[packet.bin]
                self.close(bin_)

    def open_limit(self):
        """Bins that may be open at once: one for each slice in the mask."""
        return bin(self.slice_mask).count("1")

    def deal(self):
        """Slice of the next bin by the mask and the open bins, from the pointer."""
        held = {bin_.slice for bin_ in self.open_bins.values()}
        for step in range(self.num_slices):
            s = (self.pointer + step) % self.num_slices
            if self.slice_mask >> s & 1 and s not in held:
                self.pointer = (s + 1) % self.num_slices
                return s
        return None

    def open_bin(self, bin_id):
        limit = self.open_limit()
        if len(self.open_bins) >= limit:
            raise ProtocolError(f"bin {bin_id} opens while {len(self.open_bins)} bins are open "
                                f"and the slice mask {self.slice_mask:#x} has {limit} slices")
        slice_ = self.deal()
        if slice_ is None:
            raise ProtocolError(f"bin {bin_id} finds no slice in the mask {self.slice_mask:#x}")
        control = self.registers[REG_DEPTH_CTRL]
        bin_ = Bin(
            bin=bin_id,
            function=control & 0x7,
            write_enable=bool(control & 0x8),
            clear_depth=self.registers[REG_CLEAR_DEPTH],
            slice=slice_,
        )
        self.open_bins[bin_id] = bin_
        self.bins.append(bin_)
        return bin_

    def close(self, bin_):
        self.open_bins.pop(bin_.bin, None)
        words = bin_.resolve()
        bin_.words_left = len(words)
        for word in words:
            self.push(word, bin_)

    # survivor stream, in the order in which bins close

    def push(self, word, bin_):
        self.stream.append(word)
        self.pending.append(bin_)

    def take_word(self):
        """Shader dispatch takes the next word of the stream."""
        word = self.stream.pop(0)
        bin_ = self.pending.pop(0)
        if bin_ is not None:
            bin_.words_left -= 1
            if bin_.words_left == 0 and (bin_.released or not bin_.survivors):
                self.free(bin_)
        return word

    def free(self, bin_):
        bin_.freed = True
        bin_.can_answer = False

    # pass two

    def pass_two(self, bin_, word_number, index, cover, release=False, config_write=None):
        """Answer one request for a bin that the caller names by its record.

        A configuration write given with the request takes effect after the
        request's refusal, one of the orders that the interface allows.
        """
        refused = bin_ is None or not bin_.can_answer
        mask = 0 if refused else bin_.mask(word_number, index, cover)
        if refused:
            if config_write is None or config_write.address != REG_P2_ERRORS:
                self.count_p2_error()
        elif release and not bin_.released:
            bin_.released = True
            if bin_.words_left == 0:
                self.free(bin_)
        if config_write is not None:
            self.config_write(config_write)
        return mask


def read_hex(path, digits):
    with open(path) as lines:
        words = []
        for line in lines:
            line = line.strip()
            if not line:
                continue
            if len(line) != digits:
                raise ValueError(f"{path}: line of {len(line)} digits, expected {digits}")
            words.append(int(line, 16))
        return words


def write_hex(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def run(words, release=RELEASE):
    block = Block(release=release)
    for word in words:
        block.link(word)
    stream = []
    while block.stream:
        stream.append(block.take_word())
    return stream


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="print the stream that a link file gives")
    run_parser.add_argument("link", help="NAME.link.hex")
    run_parser.add_argument("--release", choices=RELEASES, default=RELEASE, help="register map")
    vector_parser = commands.add_parser("vectors", help="write the test vectors")
    vector_parser.add_argument("folder", help="folder for NAME.link.hex and NAME.expect.hex")
    vector_parser.add_argument("--release", choices=RELEASES, default=RELEASE,
                               help="register map of the expected words (the committed cases are 1.2's)")
    args = parser.parse_args(argv)

    if args.command == "run":
        for word in run(read_hex(args.link, PRI_W // 4), args.release):
            print(f"{word:0{SUR_W // 4}x}")
        return 0

    import cases
    for name, words in cases.all_cases():
        write_hex(f"{args.folder}/{name}.link.hex", words, PRI_W // 4)
        write_hex(f"{args.folder}/{name}.expect.hex", run(words, args.release), SUR_W // 4)
    return 0


if __name__ == "__main__":
    sys.exit(main())
