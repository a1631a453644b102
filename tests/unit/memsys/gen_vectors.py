#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import perf_model as perf  # noqa: E402
import reproject_model as ref  # noqa: E402

IN_BASE = 0x10_0000_0000
MASK = 0x3FFF_FFFF


# TEXTURE
# Every pixel names its face and plane position, so that a monitor can tell where a word came from.

def texel(face, x, y):
    column = x + 2
    row = y + 2
    luma = column & 1023
    blue = row & 1023
    red = face << 7 | ((column >> 10) & 3) << 5 | ((row >> 10) & 3) << 3 | 5
    return luma | blue << 10 | red << 20 | 2 << 30


def expected_quad(face, x_q, y_q, level):
    x_0, y_0, f_x, f_y = ref.sample_position(x_q, y_q, level)
    quad = ref.quad(texel, face, x_0, y_0, level)
    return [p & MASK for p in quad], f_x, f_y


# PIPELINE TAG
# slot_tag_t packs probe, mark, row_last, block_last, tile_last, frame_last, x[12:0], y[12:0].

def tag_word(probe=0, mark=0, row_last=0, block_last=0, tile_last=0, frame_last=0, x=0, y=0):
    return (probe << 31 | mark << 30 | row_last << 29 | block_last << 28 | tile_last << 27
            | frame_last << 26 | (x & 0x1FFF) << 13 | (y & 0x1FFF))


def probe_tag(corners, boxes, shift, down):
    x = 0
    for lane, (line, row) in enumerate(corners):
        x |= (line << 3 | row) << (4 * lane)
    x |= shift << 8
    y = 0 if down else 4
    if boxes:
        x |= 1 << 9 | boxes[0] << 10
    if len(boxes) > 1:
        x |= 1 << 12
        y |= boxes[1]
    return tag_word(probe=1, x=x, y=y)


# WALK
# The slot stream of the walker: probe slots of the block D ahead before each block's pairs.

def walker_stream(regs, lanes, distance):
    order = list(perf.blocks(regs, 'spec'))
    probes = []
    for block in order:
        slots = []
        for index, (corners, boxes) in enumerate(perf.probe_slots(regs, block, lanes)):
            lane_data = [perf.corner_position(regs, block, line, row) for line, row in corners]
            shift = int(block.count == 0 and index == 0)
            tag = probe_tag(corners, [b for b in boxes], shift, block.down)
            slots.append((tag, lane_data))
        probes.append(slots)

    last_block = len(order) - 1
    stream = []
    for n in range(min(distance + 1, len(order))):
        stream.extend(probes[n])
    for n, block in enumerate(order):
        for line in range(16):
            y = 64 * block.ty + 16 * block.row + line
            for pair in range(16 // lanes):
                x = 64 * block.tx + 16 * block.column + lanes * pair
                row_last = pair == 16 // lanes - 1
                block_last = row_last and line == 15
                tile_last = block_last and block.column == 3 and block.count == 3
                frame_last = block_last and n == last_block
                tag = tag_word(row_last=row_last, block_last=block_last, tile_last=tile_last,
                               frame_last=frame_last, x=x, y=y)
                lane_data = [ref.output_coordinates(regs, x + lane, y) for lane in range(lanes)]
                stream.append((tag, lane_data))
        if n + distance + 1 < len(order):
            stream.extend(probes[n + distance + 1])
    return stream


def stage23(regs, stream):
    """Stage-23 inputs of a walker stream: (tag, [(face, x_q, y_q, level)])."""
    slots = []
    for tag, lanes in stream:
        traces = [ref.ray(regs, f, cx, cy) for f, cx, cy in lanes]
        level = ref.level_select(regs['out_eac'], regs['fp_lon'], regs['fp_lat'], traces[0]['cos_lat'])
        slots.append((tag, [(t['face'], t['x_q'], t['y_q'], level) for t in traces]))
    return slots


# FILES

def write_scene(directory, config, frames, bursts=None, counts=None):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'config.txt'), 'w') as out:
        for key in ('in_face_size', 'in_base', 'in_stride', 'in_plane_stride', 'latency', 'gap'):
            out.write('%d\n' % config[key])
    pairs = 0
    with open(os.path.join(directory, 'slots.txt'), 'w') as out, \
            open(os.path.join(directory, 'expect.txt'), 'w') as expect:
        for frame, slots in enumerate(frames):
            for tag, lanes in slots:
                fields = ['%d' % frame, '%08x' % tag]
                for face, x_q, y_q, level in lanes:
                    fields += ['%d' % face, '%d' % x_q, '%d' % y_q, '%d' % level]
                out.write(' '.join(fields) + '\n')
                if not tag >> 31:
                    words = []
                    for face, x_q, y_q, level in lanes:
                        quad, f_x, f_y = expected_quad(face, x_q, y_q, level)
                        words += ['%08x' % p for p in quad] + ['%d' % f_x, '%d' % f_y]
                    expect.write(' '.join(words) + '\n')
                    pairs += 1
    with open(os.path.join(directory, 'bursts.txt'), 'w') as out:
        for address, beats in bursts or []:
            out.write('%010x %d\n' % (address, beats))
    with open(os.path.join(directory, 'counts.txt'), 'w') as out:
        counts = counts or {}
        out.write('%d\n' % counts.get('conflicts', -1))
        out.write('%d\n' % counts.get('stale_beats', 0))
        out.write('%d\n' % counts.get('forced', 0))
    return pairs


def write_mapping(directory):
    """Bank, address without the slot bits, and upper half of every local pixel, from the model."""
    with open(os.path.join(directory, 'mapping.txt'), 'w') as out:
        for level, size in ((0, 32), (1, 16)):
            for c_y in range(size):
                for c_x in range(size):
                    bank, address, upper = ref.bank_address(0, c_x, c_y, level)
                    out.write('%d %d %d\n' % (bank, address, upper))


def plane_config(size, base=IN_BASE, latency=200, gap=0):
    stride = ((size + 4) * 4 + 31) & ~31
    return dict(in_face_size=size, in_base=base, in_stride=stride,
                in_plane_stride=stride * (size + 4), latency=latency, gap=gap)


def pair_at(face, x, y, level=0, fraction=(17, 45), tag=None):
    """Stage-23 lane whose quad starts at full-resolution pixel (x, y)."""
    if level:
        x_q = ((64 * x + fraction[0]) << 1) + 32
        y_q = ((64 * y + fraction[1]) << 1) + 32
    else:
        x_q = 64 * x + fraction[0]
        y_q = 64 * y + fraction[1]
    return (face, x_q, y_q, level)


def pair_tags(count):
    for n in range(count):
        yield tag_word(row_last=1, block_last=1, x=2 * n & 0x1FFF, y=n >> 12, frame_last=int(n == count - 1))


# SCENES

def scene_window(directory):
    _, rot = perf.orientation(30, 20, 10)
    regs = ref.eac_registers(40, 2560, rot)
    regs.update(win_x0=10, win_y0=11, win_cols=2, win_rows=1)
    slots = stage23(regs, walker_stream(regs, 2, 3))
    return write_scene(directory, plane_config(2560), [slots])


def scene_workload(directory):
    """The performance model's sustained workload, for the measured rate of the memory system."""
    regs = perf.scene_registers('workload')
    slots = stage23(regs, walker_stream(regs, 2, 3))
    return write_scene(directory, plane_config(2560), [slots])


def scene_half(directory):
    _, rot = perf.orientation(30, 20, 10)
    regs = ref.eac_registers(16, 2560, rot)
    regs.update(win_x0=5, win_y0=4, win_cols=1, win_rows=1)
    slots = stage23(regs, walker_stream(regs, 2, 3))
    return write_scene(directory, plane_config(2560), [slots])


def scene_fill91(directory):
    """Tiles at the plane's far edge (91, clipped to 16 x 16) and odd tiles split at 4 KB."""
    size = 2560
    config = plane_config(size)
    stride = config['in_stride']
    plane = config['in_plane_stride']
    # Choose the base so that the first row of tile (1, 89, 89) crosses a 4 KB line.
    row_start = 1 * plane + (28 * 89) * stride + ((112 * 89) & ~31)
    config['in_base'] = IN_BASE + ((4096 - 64 - row_start) % 4096 // 32) * 32
    tiles = [(1, 91, 91), (1, 89, 89), (1, 91, 90), (1, 90, 91)]
    slots = []
    bursts = []
    for face, i, j in tiles:
        last = 2559
        for n in range(6):
            x = min(28 * i - 2 + 3 * n, last)
            y = min(28 * j - 2 + 2 * n + 1, last)
            lanes = [pair_at(face, x, y), pair_at(face, min(x + 1, last), y)]
            slots.append(lanes)
        rows = perf.tile_bursts(dict(in_face_size=size), (face, i, j), stride, plane, config['in_base'])
        for row in rows:
            for address, beats, _ in row:
                bursts.append((address, beats))
    tagged = [(tag, lanes) for tag, lanes in zip(pair_tags(len(slots)), slots)]
    return write_scene(directory, config, [tagged], bursts=bursts)


def probe_slot(corners, boxes, shift, tiles):
    """Hand-made probe slot whose corners sit at the centre of the given tiles."""
    tag = probe_tag(corners, boxes, shift, True)
    lanes = [pair_at(face, 28 * i + 12, 28 * j + 12) for face, i, j in tiles]
    return (tag, lanes)


def scene_stale(directory):
    """Retags with bursts in flight: a nine-tile box fills every slot, then demand misses evict
    slots whose fills are outstanding. A second box is queued just before the frame ends, and
    the next frame starts while it fills."""
    config = plane_config(2560, latency=700)

    def box_probes(tiles):
        return [probe_slot([(0, 0), (0, 1)], [], 1, tiles[0:2]),
                probe_slot([(1, 0), (1, 1)], [0], 0, tiles[2:4])]

    def quads(tiles, count, step):
        result = []
        for face, i, j in tiles:
            for k in range(count):
                x = 28 * i + step * k
                y = 28 * j + k
                result.append([pair_at(face, x, y), pair_at(face, x + 1, y)])
        return result

    demand = quads([(2, 40, 40), (2, 41, 40), (2, 40, 41), (2, 11, 11), (2, 42, 42)], 4, 3)
    ending = quads([(2, 42, 42)], 2, 5)
    first = (box_probes([(2, 10, 10), (2, 10, 12), (2, 12, 10), (2, 12, 12)])
             + list(zip(pair_tags(len(demand) + 1), demand))[:len(demand)]
             + box_probes([(2, 60, 60), (2, 60, 62), (2, 62, 60), (2, 62, 62)])
             + list(zip(list(pair_tags(len(demand) + len(ending)))[len(demand):], ending)))
    again = quads([(2, 10, 10), (2, 12, 12), (2, 61, 61), (2, 40, 40)], 3, 5)
    second = list(zip(pair_tags(len(again)), again))
    return write_scene(directory, config, [first, second], counts=dict(stale_beats=1))


def scene_rowgroup(directory):
    """Lane reads held on one row group of tile A while tile B fills: B's words wait in the
    write buffers, and B's pairs must not read them before they are written."""
    config = plane_config(2560)
    tile_b = (3, 20, 20)
    probes = [
        probe_slot([(0, 0), (0, 1)], [], 1, [tile_b, tile_b]),
        probe_slot([(1, 0), (1, 1)], [0], 0, [tile_b, tile_b]),
    ]
    pairs = []
    for _ in range(1500):
        pairs.append([pair_at(3, 28 * 5 + 3, 28 * 5 + 5), pair_at(3, 28 * 5 + 3, 28 * 5 + 5)])
    for k in range(40):
        x = 28 * 20 - 2 + (7 * k) % 27
        y = 28 * 20 - 2 + (11 * k) % 27
        pairs.append([pair_at(3, x, y), pair_at(3, x + 1, y)])
    slots = probes + [(tag, lanes) for tag, lanes in zip(pair_tags(len(pairs)), pairs)]
    return write_scene(directory, config, [slots], counts=dict(forced=1))


def conflicts(lanes):
    """1 when the two lanes need different words of one bank, by the model's quad words."""
    words = []
    for face, x_q, y_q, level in lanes:
        x_0, y_0, _, _ = ref.sample_position(x_q, y_q, level)
        i, j, c_x, c_y = ref.tile_index(x_0, y_0, level)
        slot_name = (face, i, j)
        words.append({bank: (slot_name, address) for bank, address in ref.quad_words(0, c_x, c_y, level)})
    return int(any(b in words[1] and words[1][b] != a for b, a in words[0].items()))


def scene_conflict(directory):
    """Lanes in two tiles on the same banks, lanes in one tile on different words of a bank,
    and lanes that share words."""
    config = plane_config(2560)
    pairs = []
    for k in range(60):
        kind = k % 3
        base_x = 28 * 30 - 2 + 2 * (k % 7)
        base_y = 28 * 30 - 2 + (k % 5)
        if kind == 0:
            pairs.append([pair_at(0, base_x, base_y), pair_at(0, base_x + 28, base_y)])
        elif kind == 1:
            pairs.append([pair_at(0, base_x + 1, base_y), pair_at(0, base_x + 9, base_y)])
        else:
            pairs.append([pair_at(0, base_x, base_y), pair_at(0, base_x + 1, base_y)])
    total = sum(conflicts(lanes) for lanes in pairs)
    slots = [(tag, lanes) for tag, lanes in zip(pair_tags(len(pairs)), pairs)]
    return write_scene(directory, config, [slots], counts=dict(conflicts=total))


# WALKER SCENES

def write_walker(directory, regs, lanes, distance=3):
    os.makedirs(directory, exist_ok=True)
    fields = [regs['out_eac'], regs['out_tiles_x'], regs['out_tiles_y'], regs['out_face_tiles'],
              regs['win_x0'], regs['win_y0'], regs['win_cols'], regs['win_rows'], lanes]
    with open(os.path.join(directory, 'config.txt'), 'w') as out:
        out.write('\n'.join('%d' % v for v in fields) + '\n')
    stream = walker_stream(regs, lanes, distance)
    with open(os.path.join(directory, 'walk.txt'), 'w') as out:
        for tag, lane_data in stream:
            words = ['%08x' % tag]
            for face, c_x, c_y in lane_data:
                words += ['%d' % face, '%d' % c_x, '%d' % c_y]
            out.write(' '.join(words) + '\n')
    return len(stream)


def scene_walk_eac(directory):
    _, rot = perf.orientation(30, 20, 10)
    regs = ref.eac_registers(2, 56, rot)
    regs.update(win_x0=1, win_y0=0, win_cols=3, win_rows=2)
    return write_walker(directory, regs, 2)


def scene_walk_erp(directory):
    regs = ref.erp_registers(3, 2, 56)
    regs.update(win_x0=1, win_y0=0, win_cols=2, win_rows=2)
    return write_walker(directory, regs, 2)


def scene_walk_single(directory):
    regs = ref.erp_registers(2, 2, 56)
    regs.update(win_x0=0, win_y0=1, win_cols=2, win_rows=1)
    return write_walker(directory, regs, 1)


SCENES = {
    'window': scene_window,
    'workload': scene_workload,
    'half': scene_half,
    'fill91': scene_fill91,
    'stale': scene_stale,
    'rowgroup': scene_rowgroup,
    'conflict': scene_conflict,
    'walk_eac': scene_walk_eac,
    'walk_erp': scene_walk_erp,
    'walk_single': scene_walk_single,
}


def main(argv):
    parser = argparse.ArgumentParser(description='Vectors of the memory-system unit tests.')
    parser.add_argument('--out', required=True)
    parser.add_argument('scenes', nargs='*', default=sorted(SCENES))
    args = parser.parse_args(argv[1:])
    os.makedirs(args.out, exist_ok=True)
    write_mapping(args.out)
    for name in args.scenes:
        count = SCENES[name](os.path.join(args.out, name))
        print('%s: %d' % (name, count))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
