import random

from vru_model import (
    BIN_SIZE, ConfigRead, ConfigWrite, DEPTH_ALWAYS, DEPTH_EQUAL, DEPTH_GREATER,
    DEPTH_GREATER_EQUAL, DEPTH_LESS, DEPTH_LESS_EQUAL, DEPTH_NEVER, DEPTH_NOT_EQUAL,
    EmptyBin, NUM_SLICES, NUM_SLOTS, PLANE_FRAC_W, Primitive, REG_BLOCK_ID,
    REG_CLEAR_DEPTH, REG_DEPTH_CTRL, REG_LINK_ERRORS, REG_P2_ERRORS, REG_SCRATCH,
)

SUBPIXELS = 16


def triangle(bin_id, index, vertices, plane, first=False, last=False):
    """Primitive of a triangle whose vertices are in sixteenths of a pixel."""
    def edges_of(points):
        result = []
        for k in range(3):
            (x0, y0), (x1, y1) = points[k], points[(k + 1) % 3]
            result.append([SUBPIXELS * (y0 - y1), SUBPIXELS * (x1 - x0), x0 * y1 - x1 * y0])
        return result

    edges = edges_of(vertices)
    area = sum(c for _, _, c in edges)
    if area < 0:
        edges = edges_of(vertices[::-1])

    # top-left rule: an edge that is neither top nor left loses its zero
    for edge in edges:
        a, b, _ = edge
        if not (a > 0 or (a == 0 and b > 0)):
            edge[2] -= 1

    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    box = (
        max(0, -(-min(xs) // SUBPIXELS)),
        min(BIN_SIZE - 1, max(xs) // SUBPIXELS),
        max(0, -(-min(ys) // SUBPIXELS)),
        min(BIN_SIZE - 1, max(ys) // SUBPIXELS),
    )
    box = tuple(min(max(value, 0), BIN_SIZE - 1) for value in box)
    return Primitive(bin_id, index, box, [tuple(e) for e in edges], plane, first, last)


def flat_box(bin_id, index, x0, x1, y0, y1, depth, first=False, last=False):
    """Axis-aligned box: the bounding box clips, and the edges cover everything."""
    edges = [(0, 0, 0)] * 3
    return Primitive(bin_id, index, (x0, x1, y0, y1), edges, (depth << PLANE_FRAC_W, 0, 0), first, last)


def depth_control(function, write_enable=True):
    return ConfigWrite(REG_DEPTH_CTRL, 1, 0, function | (int(write_enable) << 3))


def encode_all(packets):
    return [packet.encode() for packet in packets]


def random_primitive(rng, bin_id, index):
    vertices = [(rng.randrange(-6 * SUBPIXELS, 22 * SUBPIXELS), rng.randrange(-6 * SUBPIXELS, 22 * SUBPIXELS))
                for _ in range(3)]
    if rng.random() < 0.3:
        # small triangles hit one stamp or none
        cx, cy = rng.randrange(0, 16 * SUBPIXELS), rng.randrange(0, 16 * SUBPIXELS)
        vertices = [(cx + rng.randrange(-40, 40), cy + rng.randrange(-40, 40)) for _ in range(3)]
    depth = rng.choice([rng.randrange(1 << 20, 1 << 23), 0x400000, 0x400000])
    slope = 1 << 12
    plane = (depth << PLANE_FRAC_W | rng.randrange(256),
             rng.randrange(-slope, slope) if rng.random() < 0.7 else 0,
             rng.randrange(-slope, slope) if rng.random() < 0.7 else 0)
    return triangle(bin_id, index, vertices, plane)


def random_workload(seed=7, bins=40, max_open=3):
    rng = random.Random(seed)
    scripts = []
    for bin_id in range(bins):
        if rng.random() < 0.15:
            scripts.append([EmptyBin(bin_id + 100)])
            continue
        count = rng.randrange(1, 8)
        indices = rng.sample(range(1024), count)
        prims = [random_primitive(rng, bin_id + 100, index) for index in indices]
        prims[0].first = True
        prims[-1].last = True
        scripts.append(prims)

    functions = ([DEPTH_LESS] * 4 + [DEPTH_LESS_EQUAL] * 2
                 + [DEPTH_GREATER, DEPTH_GREATER_EQUAL, DEPTH_EQUAL, DEPTH_NOT_EQUAL, DEPTH_ALWAYS])
    far = {DEPTH_GREATER: 0, DEPTH_GREATER_EQUAL: 0, DEPTH_EQUAL: 0x400000}
    packets = []
    waiting = list(scripts)
    open_scripts = []
    while waiting or open_scripts:
        choice = rng.random()
        if choice < 0.06:
            function = rng.choice(functions)
            if rng.random() < 0.05:
                function = DEPTH_NEVER
            packets.append(depth_control(function, rng.random() < 0.95))
            clear = far.get(function, 0xFFFFFF) if rng.random() < 0.8 else rng.choice([0x500000, 0x200000])
            packets.append(ConfigWrite(REG_CLEAR_DEPTH, 4, 0, clear))
        elif choice < 0.07 or (choice < 0.30 and not open_scripts):
            # reads inside an open bin are refused and counted
            packets.append(ConfigRead(rng.choice([REG_DEPTH_CTRL, REG_CLEAR_DEPTH, REG_LINK_ERRORS])))
        elif waiting and (len(open_scripts) < max_open and (not open_scripts or rng.random() < 0.4)):
            script = waiting.pop(0)
            packets.append(script[0])
            if len(script) > 1 and not script[0].last:
                open_scripts.append(script[1:])
        elif open_scripts:
            script = rng.choice(open_scripts)
            packets.append(script.pop(0))
            if not script:
                open_scripts.remove(script)
    packets.append(ConfigRead(REG_LINK_ERRORS))
    return encode_all(packets)


def config_strobes():
    packets = []

    # every size and offset on the scratch register
    packets.append(ConfigWrite(REG_SCRATCH, 4, 0, 0x01234567))
    packets.append(ConfigRead(REG_SCRATCH))
    for offset in range(4):
        packets.append(ConfigWrite(REG_SCRATCH, 1, offset, 0xA0B0C0D0 ^ (0x11111111 * (offset + 1))))
        packets.append(ConfigRead(REG_SCRATCH))
    for offset in (0, 2):
        packets.append(ConfigWrite(REG_SCRATCH, 2, offset, 0x5AA55AA5 + offset))
        packets.append(ConfigRead(REG_SCRATCH))
    packets.append(ConfigWrite(REG_SCRATCH, 4, 0, 0xFEDCBA98))
    packets.append(ConfigRead(REG_SCRATCH))

    # refused writes
    for size, offset in ((0, 0), (3, 0), (2, 1), (2, 3), (4, 1), (4, 2), (5, 0), (7, 0)):
        packets.append(ConfigWrite(REG_SCRATCH, size, offset, 0xDEADBEEF))
    packets.append(ConfigWrite(REG_BLOCK_ID, 4, 0, 0))
    for address in range(6, 16):
        packets.append(ConfigWrite(address, 4, 0, 0xFFFFFFFF))
    packets.append(ConfigRead(REG_SCRATCH))
    packets.append(ConfigRead(REG_LINK_ERRORS))

    # unlisted bits read as zero
    packets.append(ConfigWrite(REG_DEPTH_CTRL, 4, 0, 0xFFFFFFF3))
    packets.append(ConfigWrite(REG_CLEAR_DEPTH, 4, 0, 0xFF123456))
    packets.append(ConfigWrite(REG_P2_ERRORS, 4, 0, 0xFFFF0042))
    for address in range(16):
        packets.append(ConfigRead(address))

    # counters take written bytes, and zero clears them
    packets.append(ConfigWrite(REG_LINK_ERRORS, 1, 1, 0x00001200))
    packets.append(ConfigRead(REG_LINK_ERRORS))
    packets.append(ConfigWrite(REG_LINK_ERRORS, 2, 0, 0))
    packets.append(ConfigWrite(REG_P2_ERRORS, 4, 0, 0))
    packets.append(ConfigRead(REG_LINK_ERRORS))
    packets.append(ConfigRead(REG_P2_ERRORS))

    # a bin keeps the configuration it opened with
    packets.append(ConfigWrite(REG_CLEAR_DEPTH, 4, 0, 0x00FFFFFF))
    packets.append(depth_control(DEPTH_LESS))
    packets.append(flat_box(1, 10, 0, 7, 0, 3, 500, first=True))
    packets.append(depth_control(DEPTH_GREATER))
    packets.append(ConfigWrite(REG_CLEAR_DEPTH, 2, 2, 0x00100000))
    packets.append(flat_box(1, 11, 0, 7, 0, 3, 400, last=True))
    packets.append(flat_box(2, 20, 0, 3, 0, 1, 0x10FFFE, first=True))
    packets.append(flat_box(2, 21, 0, 3, 0, 1, 0x110000, last=True))

    # halfword into the high half of the clear depth, then depth write off
    packets.append(ConfigWrite(REG_CLEAR_DEPTH, 2, 2, 0xFFFF0000))
    packets.append(ConfigWrite(REG_DEPTH_CTRL, 1, 0, DEPTH_ALWAYS))
    packets.append(flat_box(3, 30, 0, 15, 0, 15, 7, first=True, last=True))
    packets.append(ConfigRead(REG_CLEAR_DEPTH))
    packets.append(ConfigRead(REG_DEPTH_CTRL))
    return encode_all(packets)


def open_bin_holds_slots():
    # one bin stays open while more bins pass than the other slices have slots
    packets = [depth_control(DEPTH_LESS), flat_box(500, 1, 0, 15, 0, 15, 1000, first=True)]
    for n in range(2 * NUM_SLOTS * NUM_SLICES + 4):
        if n % 3 == 0:
            packets.append(EmptyBin(600 + n))
        else:
            packets.append(flat_box(600 + n, n, 0, n % 16, 0, 1, 100 + n, first=True, last=True))
        if n % 5 == 4:
            packets.append(flat_box(500, 100 + n, 4, 11, 4, 11, 900 - n))
    packets.append(flat_box(500, 2, 8, 15, 8, 15, 10, last=True))
    packets.append(ConfigRead(REG_LINK_ERRORS))
    return encode_all(packets)


def read_in_open_bin():
    packets = [
        ConfigRead(REG_SCRATCH),
        flat_box(7, 1, 0, 7, 0, 7, 50, first=True),
        ConfigRead(REG_SCRATCH),
        ConfigRead(REG_BLOCK_ID),
        flat_box(7, 2, 8, 15, 8, 15, 60, last=True),
        ConfigRead(REG_LINK_ERRORS),
    ]
    return encode_all(packets)


def first_primitive_stamps(bin_id, stamps, depth):
    # row 0 holds four stamps, and five or more take rows 0 and 1
    if stamps <= 4:
        return flat_box(bin_id, 1, 0, 4 * stamps - 1, 0, 1, depth, first=True)
    return flat_box(bin_id, 1, 0, 15, 0, 3, depth, first=True)


def stamps_then_repeat():
    # the second primitive hits stamp 0 again at the same depth, so it must
    # fail every test that needs a change
    packets = []
    bin_id = 40
    clear = {DEPTH_GREATER: 0, DEPTH_GREATER_EQUAL: 0, DEPTH_EQUAL: 0x3000}
    for function in (DEPTH_LESS, DEPTH_GREATER, DEPTH_NOT_EQUAL):
        packets.append(depth_control(function))
        packets.append(ConfigWrite(REG_CLEAR_DEPTH, 4, 0, clear.get(function, 0xFFFFFF)))
        for stamps in range(1, 6):
            packets.append(first_primitive_stamps(bin_id, stamps, 0x3000))
            packets.append(flat_box(bin_id, 2, 0, 3, 0, 1, 0x3000, last=True))
            bin_id += 1

    # a third primitive one step nearer moves ownership where the test allows
    for function in (DEPTH_LESS_EQUAL, DEPTH_GREATER_EQUAL, DEPTH_EQUAL, DEPTH_ALWAYS):
        packets.append(depth_control(function))
        packets.append(ConfigWrite(REG_CLEAR_DEPTH, 4, 0, clear.get(function, 0xFFFFFF)))
        for stamps in range(1, 5):
            packets.append(first_primitive_stamps(bin_id, stamps, 0x3000))
            packets.append(flat_box(bin_id, 2, 0, 3, 0, 1, 0x3000))
            packets.append(flat_box(bin_id, 3, 0, 3, 0, 1, 0x2FFF, last=True))
            bin_id += 1
    return encode_all(packets)


def all_cases():
    return [
        ("random_workload", random_workload()),
        ("config_strobes_mask", config_strobes()),
        ("open_bin_holds_slots", open_bin_holds_slots()),
        ("read_in_open_bin", read_in_open_bin()),
        ("stamps_then_repeat", stamps_then_repeat()),
    ]
