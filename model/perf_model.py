#!/usr/bin/env python3
import argparse
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reproject_model as ref  # noqa: E402

SLOTS = 8
BANKS = 20
LATENCY_READ = 200
MAX_OUTSTANDING = 64
SKID_BEATS = 4
TAG_STAGE = 26            # slots ahead of the arbiter when the pipeline is full
PAST_TAG_STAGE = 8        # cycles from the arbiter's read to the output pixel register
BOX_REACH = 2             # tiles a box may grow past its corners toward a shared edge

IN_BASE = 0x10_0000_0000

# Sizes that the command line can change. A beat can leave the skid buffer in the cycle that
# it arrives here, one cycle later in the RTL.
SIZE_DEFAULTS = dict(slots=SLOTS, outstanding=MAX_OUTSTANDING, skid=SKID_BEATS, skid_latency=0,
                     read_latency=LATENCY_READ, box_reach=BOX_REACH)


def option(args, name):
    return getattr(args, name, SIZE_DEFAULTS[name])


# ORIENTATION

def orientation(yaw, pitch, roll):
    """R = Rz(yaw) Ry(pitch) Rx(roll) as a float matrix and as Q1.16 coefficients."""
    a, b, c = (math.radians(v) for v in (yaw, pitch, roll))
    rz = ((math.cos(a), -math.sin(a), 0), (math.sin(a), math.cos(a), 0), (0, 0, 1))
    ry = ((math.cos(b), 0, math.sin(b)), (0, 1, 0), (-math.sin(b), 0, math.cos(b)))
    rx = ((1, 0, 0), (0, math.cos(c), -math.sin(c)), (0, math.sin(c), math.cos(c)))

    def product(p, q):
        return [[sum(p[r][k] * q[k][j] for k in range(3)) for j in range(3)] for r in range(3)]

    matrix = product(product(rz, ry), rx)
    coefficients = tuple(math.floor(matrix[r][j] * ref.UNIT + 0.5) for r in range(3) for j in range(3))
    return matrix, coefficients


# SCENES

SCENES = {
    'workload': dict(in_face=2560, face_tiles=40, win=(9, 9, 5, 4)),
    'half': dict(in_face=2560, face_tiles=16, win=(5, 4, 4, 2)),
}


def scene_registers(name):
    scene = SCENES[name]
    _, rot = orientation(30, 20, 10)
    regs = ref.eac_registers(scene['face_tiles'], scene['in_face'], rot)
    x0, y0, cols, rows = scene['win']
    regs.update(win_x0=x0, win_y0=y0, win_cols=cols, win_rows=rows)
    return regs


# FACE ADJACENCY

def _neighbour(axis):
    for face, (normal, _, _) in enumerate(ref.FACES):
        if tuple(normal) == tuple(axis):
            return face
    raise ValueError(axis)


def adjacency():
    """side[f][g]: edge of face f shared with face g (left, right, top, bottom) or None."""
    side = [[None] * 6 for _ in range(6)]
    for face, (_, across, down) in enumerate(ref.FACES):
        side[face][_neighbour(across)] = 'right'
        side[face][_neighbour([-v for v in across])] = 'left'
        side[face][_neighbour(down)] = 'bottom'
        side[face][_neighbour([-v for v in down])] = 'top'
    return side


SIDE = adjacency()


# GEOMETRY

def frame_position(regs, x, y):
    return ref.output_coordinates(regs, x, y)


def lane_sample(regs, face_out, c_x, c_y, level):
    trace = ref.ray(regs, face_out, c_x, c_y)
    x_0, y_0, _, _ = ref.sample_position(trace['x_q'], trace['y_q'], level)
    i, j, l_x, l_y = ref.tile_index(x_0, y_0, level)
    return (trace['face'], i, j), l_x, l_y


def quad_requests(c_x, c_y, level):
    """{bank: local address} of a quad's words, without the slot bits."""
    words = {}
    for bank, address in ref.quad_words(0, c_x, c_y, level):
        words[bank] = address
    return words


# WALK

class Block:
    def __init__(self, number, tx, ty, k, column, count, row, fresh, down):
        self.number = number
        self.tx = tx
        self.ty = ty
        self.k = k
        self.column = column
        self.count = count       # walk index inside the column
        self.row = row
        self.fresh = fresh       # left corner line not probed yet
        self.down = down


def blocks(regs, walk):
    number = 0
    size = 64 * regs['out_face_tiles'] if regs['out_eac'] else 0
    for ty in range(regs['win_y0'], regs['win_y0'] + regs['win_rows']):
        for k in range(regs['win_cols']):
            tx = regs['win_x0'] + k
            face_edge = bool(size) and (64 * tx) % size == 0
            for column in range(4):
                if walk == 'column':
                    down = column % 2 == 0
                else:
                    down = (k + column) % 2 == 0
                fresh = column == 0 and (k == 0 or face_edge)
                for count in range(4):
                    row = count if down else 3 - count
                    yield Block(number, tx, ty, k, column, count, row, fresh, down)
                    number += 1


def corner_position(regs, block, line, row):
    """Output coordinates of corner (line, row) of a block's tile, clamped."""
    x = 64 * block.tx + 16 * (block.column + line)
    y = 64 * block.ty + 16 * row
    if regs['out_eac']:
        size = 64 * regs['out_face_tiles']
        face_out = 3 * ((64 * block.ty) // size) + (64 * block.tx) // size
        c_x = min(x - (64 * block.tx // size) * size, size - 1)
        c_y = min(y - (64 * block.ty // size) * size, size - 1)
        return face_out, c_x, c_y
    return 0, min(x, 64 * regs['out_tiles_x'] - 1), min(y, 64 * regs['out_tiles_y'] - 1)


def probe_slots(regs, block, lanes):
    """Probe slots of a block: lists of (line, row) corners and the walk indices of the boxes they complete."""
    def rows(index):
        return index if block.down else 4 - index

    slots = []
    if block.count == 0:
        if block.fresh:
            slots.append(([(0, rows(0)), (0, rows(1))], []))
        slots.append(([(1, rows(0)), (1, rows(1))], [0]))
    elif block.count == 1:
        if block.fresh:
            slots.append(([(0, rows(2)), (0, rows(3))], []))
        slots.append(([(1, rows(2)), (1, rows(3))], [1, 2]))
    elif block.count == 3:
        slots.append(([(0, rows(4)), (1, rows(4))], [3]))
    if lanes == 1:
        single = []
        for corners, boxes in slots:
            single.append((corners[:1], []))
            single.append((corners[1:], boxes))
        slots = single
    return slots


class Slot:
    __slots__ = ('probe', 'block', 'lanes', 'last', 'corners', 'boxes', 'shift', 'down', 'column')


def stream(regs, walk, distance, lanes):
    """Slots in the order that they leave the coordinate register."""
    order = list(blocks(regs, walk))
    level = ref.level_select(regs['out_eac'], regs['fp_lon'], regs['fp_lat'], 0)
    probes = []
    for block in order:
        slots = []
        for index, (corners, boxes) in enumerate(probe_slots(regs, block, lanes)):
            slot = Slot()
            slot.probe = True
            slot.block = block.number
            slot.shift = block.count == 0 and index == 0
            slot.down = block.down
            slot.column = (block.ty, block.tx, block.column)
            slot.corners = []
            for line, row in corners:
                face_out, c_x, c_y = corner_position(regs, block, line, row)
                tile, _, _ = lane_sample(regs, face_out, c_x, c_y, 0)
                slot.corners.append((line, row, tile))
            slot.boxes = [(block.number - block.count + b, b) for b in boxes]
            slots.append(slot)
        probes.append(slots)

    result = []
    for n in range(min(distance + 1, len(order))):
        result.extend(probes[n])
    for n, block in enumerate(order):
        for row in range(16):
            y = 64 * block.ty + 16 * block.row + row
            for pair in range(16 // lanes):
                slot = Slot()
                slot.probe = False
                slot.block = block.number
                slot.last = row == 15 and pair == 16 // lanes - 1
                slot.lanes = []
                for lane in range(lanes):
                    x = 64 * block.tx + 16 * block.column + lanes * pair + lane
                    face_out, c_x, c_y = frame_position(regs, x, y)
                    tile, l_x, l_y = lane_sample(regs, face_out, c_x, c_y, level)
                    slot.lanes.append((tile, level, l_x, l_y, quad_requests(l_x, l_y, level)))
                result.append(slot)
        if n + distance + 1 < len(order):
            result.extend(probes[n + distance + 1])
    return order, result


# FETCH GEOMETRY

def tile_bursts(regs, tile, stride, plane_stride, base=IN_BASE):
    """Per stored row: list of (address, beats, first beat index) bursts; rows of a tile."""
    face, i, j = tile
    size = regs['in_face_size']
    first_row = 28 * j - 2
    last_row = min(28 * j + 29, size + 1)
    last_column = min(28 * i + 29, size + 1)
    start = (112 * i) & ~31
    end = ((last_column + 2) * 4 + 4 + 31) & ~31
    rows = []
    for y in range(first_row, last_row + 1):
        row_base = base + face * plane_stride + (y + 2) * stride
        bursts = []
        address = row_base + start
        beat = 0
        while address < row_base + end:
            limit = min(row_base + end, (address | 4095) + 1)
            beats = (limit - address) // 32
            bursts.append((address, beats, beat))
            beat += beats
            address = limit
        rows.append(bursts)
    return rows


def beat_words(i, beat):
    """Local full-resolution words (0 to 15) that a beat of a row carries."""
    first = 4 * beat - (2 if i % 2 else 0)
    return [w for w in range(first, first + 4) if 0 <= w < 16]


# SIMULATION

class Job:
    def __init__(self, slot, tile, rows):
        self.slot = slot
        self.tile = tile
        self.rows = rows          # bursts per row
        self.next = 0             # next burst in flat order
        self.flat = [(r, b) for r, bursts in enumerate(rows) for b in range(len(bursts))]

    def done(self):
        return self.next >= len(self.flat)


class Model:
    def __init__(self, regs, slots, order, args):
        self.regs = regs
        self.slots = slots
        self.order = order
        self.args = args
        size = regs['in_face_size']
        self.stride = ((size + 4) * 4 + 31) & ~31
        self.plane_stride = self.stride * (size + 4)
        self.last_tile = (size + 1) // 28

        # Sizes that a caller's options may leave out take the defaults of the command line.
        self.slots_count = option(args, 'slots')
        self.tracks = option(args, 'outstanding')
        self.skid_beats = option(args, 'skid')
        self.skid_latency = option(args, 'skid_latency')
        self.read_latency = option(args, 'read_latency')
        self.box_reach = option(args, 'box_reach')

        self.tags = [None] * self.slots_count
        self.valid_rows = [0] * self.slots_count
        self.claim = [None] * self.slots_count
        self.lru = list(range(self.slots_count))   # least recent first
        self.jobs = {}
        self.job_order = collections.deque()
        self.current_job = None
        self.next_issue = 0
        self.demand = None                      # tile waiting for allocation
        self.wait_slot = None

        self.corners = {0: {}, 1: {}}
        self.box_queue = collections.deque()
        self.box_tiles = None

        self.outstanding = collections.deque()  # [slot, row, beats, first beat, row end, stale, tile i]
        self.r_channel = collections.deque()    # cycle from which each beat can be sent
        self.skid = collections.deque()
        self.beat_in_burst = 0

        self.write_buffers = [collections.deque() for _ in range(BANKS)]
        self.pushed = [0] * BANKS
        self.written = [0] * BANKS
        self.commits = collections.deque()
        self.line_ready = False

        self.stats = collections.Counter()
        self.block_done = 0

    # LRU AND VICTIMS

    def touch(self, slot):
        self.lru.remove(slot)
        self.lru.append(slot)

    def find(self, tile):
        for slot, tag in enumerate(self.tags):
            if tag == tile:
                return slot
        return None

    def protected(self, slot):
        claim = self.claim[slot]
        return claim is not None and claim >= self.block_done

    def victim(self, busy, demand):
        candidates = [s for s in self.lru if s not in busy]
        free = [s for s in candidates if self.tags[s] is None]
        if free:
            return free[0]
        open_slots = [s for s in candidates if not self.protected(s)]
        if open_slots:
            return open_slots[0]
        if demand and candidates:
            return candidates[0]
        return None

    def retag(self, slot, tile, claim, demand, now):
        self.tags[slot] = tile
        self.valid_rows[slot] = 0
        self.claim[slot] = claim
        self.touch(slot)
        for record in self.outstanding:
            if record[0] == slot:
                record[5] = True
        for commit in self.commits:
            if commit[0] == slot:
                commit[3] = True
        job = Job(slot, tile, tile_bursts(self.regs, tile, self.stride, self.plane_stride))
        self.jobs[slot] = job
        self.job_order.append(slot)
        self.stats['fetches'] += 1
        self.stats['demand_fetches' if demand else 'prefetches'] += 1

    # PREFETCH

    def probe(self, slot):
        if slot.shift:
            self.corners[0] = self.corners[1]
            self.corners[1] = {}
        for line, row, tile in slot.corners:
            self.corners[line][row] = tile
        for number, index in slot.boxes:
            top = index if slot.down else 3 - index
            corners = [self.corners[line].get(row) for line in (0, 1) for row in (top, top + 1)]
            self.form_boxes(number, corners)

    def form_boxes(self, number, corners):
        done = set()
        for face, _, _ in corners:
            if face in done:
                continue
            done.add(face)
            own = [c for c in corners if c[0] == face]
            imin = min(c[1] for c in own)
            imax = max(c[1] for c in own)
            jmin = min(c[2] for c in own)
            jmax = max(c[2] for c in own)
            limits = [imin, imax, jmin, jmax]
            for other, _, _ in corners:
                side = SIDE[face][other] if other != face else None
                if side == 'left':
                    limits[0] = max(0, imin - self.box_reach)
                elif side == 'right':
                    limits[1] = min(self.last_tile, imax + self.box_reach)
                elif side == 'top':
                    limits[2] = max(0, jmin - self.box_reach)
                elif side == 'bottom':
                    limits[3] = min(self.last_tile, jmax + self.box_reach)
            if len(self.box_queue) >= self.args.box_queue:
                self.stats['boxes_dropped'] += 1
                continue
            self.box_queue.append((number, face, limits))
            self.stats['boxes'] += 1

    def prefetch_step(self, busy):
        if self.box_tiles is None:
            if not self.box_queue:
                return
            number, face, (imin, imax, jmin, jmax) = self.box_queue.popleft()
            self.box_tiles = collections.deque(
                (number, (face, i, j)) for j in range(jmin, jmax + 1) for i in range(imin, imax + 1))
        number, tile = self.box_tiles[0]
        slot = self.find(tile)
        if slot is not None:
            self.claim[slot] = max(number, self.claim[slot] or 0)
            self.touch(slot)
        else:
            slot = self.victim(busy, False)
            if slot is None:
                self.stats['prefetch_wait'] += 1
                return
            self.retag(slot, tile, number, False, None)
        self.box_tiles.popleft()
        if not self.box_tiles:
            self.box_tiles = None

    # READ ADDRESS AND DATA

    def issue(self, now):
        # One burst at most every other cycle: the address register takes a burst only when empty.
        if len(self.outstanding) >= self.tracks or now < self.next_issue:
            return
        job = None
        current = self.current_job
        if current is not None and self.jobs.get(current.slot) is current and not current.done():
            row, burst = self.current_job.flat[self.current_job.next]
            if row % 2 == 1 or burst > 0:
                job = self.current_job
        if job is None and self.wait_slot is not None:
            candidate = self.jobs.get(self.wait_slot)
            if candidate is not None and not candidate.done():
                job = candidate
        while job is None and self.job_order:
            candidate = self.jobs.get(self.job_order[0])
            if candidate is None or candidate.done() or self.tags[candidate.slot] != candidate.tile:
                self.job_order.popleft()
                continue
            job = candidate
        if job is None:
            return
        self.current_job = job
        self.next_issue = now + 2
        row, burst = job.flat[job.next]
        address, beats, first = job.rows[row][burst]
        job.next += 1
        row_end = burst == len(job.rows[row]) - 1
        record = [job.slot, row, beats, first, row_end, False, job.tile[1]]
        self.outstanding.append(record)
        for beat in range(beats):
            self.r_channel.append(now + self.read_latency + beat)
        self.stats['bursts'] += 1
        self.stats['beats'] += beats

    def accept(self, now):
        ready = len(self.skid) < self.skid_beats
        if ready and self.r_channel and self.r_channel[0] <= now:
            self.r_channel.popleft()
            self.skid.append(now)
            self.stats['beats_accepted'] += 1
        elif self.r_channel and self.r_channel[0] <= now:
            self.stats['rready_low'] += 1

    def fill(self, now):
        if not self.skid or self.skid[0] + self.skid_latency > now:
            return
        record = self.outstanding[0]
        slot, row, beats, first, row_end, stale, tile_i = record
        beat = first + self.beat_in_burst
        last_beat = self.beat_in_burst == beats - 1
        if not stale:
            banks = [4 * (row % 4) + w % 4 for w in beat_words(tile_i, beat)]
            if row % 2 == 1:
                half_words = sorted({w // 2 for w in beat_words(tile_i, beat)})
                banks += [16 + 2 * ((row // 2) % 2) + w % 2 for w in half_words]
            if any(len(self.write_buffers[b]) >= self.depth(b) for b in banks):
                self.stats['fill_blocked'] += 1
                return
            if last_beat and row_end and len(self.commits) >= self.args.commit_queue:
                self.stats['commit_blocked'] += 1
                return
            for b in banks:
                self.pushed[b] += 1
                self.write_buffers[b].append(self.pushed[b])
            if last_beat and row_end:
                group = [4 * (row % 4) + c for c in range(4)]
                if row % 2 == 1:
                    group += [16 + 2 * ((row // 2) % 2) + c for c in range(2)]
                self.commits.append([slot, row, {b: self.pushed[b] for b in group}, False])
        else:
            self.stats['stale_beats'] += 1
        self.skid.popleft()
        self.beat_in_burst += 1
        if last_beat:
            self.outstanding.popleft()
            self.beat_in_burst = 0

    def commit(self):
        while self.commits:
            slot, row, marks, stale = self.commits[0]
            if not all(self.written[b] >= mark for b, mark in marks.items()):
                return
            self.commits.popleft()
            if not stale:
                self.valid_rows[slot] = row + 1

    # ARBITER

    def depth(self, bank):
        return self.args.write_buffer if bank < 16 else self.args.half_buffer

    def ready(self, slot, level, c_y):
        needed = 2 * c_y + 4 if level else c_y + 2
        return self.valid_rows[slot] >= needed

    def run(self):
        args = self.args
        now = TAG_STAGE
        position = 0
        phase = 0
        last_issue = 0
        pixels = 0
        pairs = 0
        occupancy = 0
        demand_wait = None
        while position < len(self.slots):
            reads = set()
            busy = set()
            candidate = self.slots[position]
            stalled = None

            if candidate.probe:
                self.probe(candidate)
                position += 1
                self.stats['probe_cycles'] += 1
            else:
                slots = []
                for tile, level, c_x, c_y, words in candidate.lanes:
                    slots.append(self.find(tile))
                busy = {s for s in slots if s is not None}
                missing = [lane for lane, s in enumerate(slots) if s is None]
                if missing:
                    tile = candidate.lanes[missing[0]][0]
                    if demand_wait is None:
                        demand_wait = (tile, now + args.allocate_delay)
                        self.stats['demand_misses'] += 1
                    stalled = 'miss'
                elif not all(self.ready(s, lane[1], lane[3]) for s, lane in zip(slots, candidate.lanes)):
                    stalled = 'miss'
                    for s, lane in zip(slots, candidate.lanes):
                        if not self.ready(s, lane[1], lane[3]):
                            self.wait_slot = s
                            break
                else:
                    self.wait_slot = None
                    lane_words = []
                    for s, lane in zip(slots, candidate.lanes):
                        lane_words.append({b: (s, a) for b, a in lane[4].items()})
                    conflict = len(lane_words) == 2 and any(
                        b in lane_words[1] and lane_words[1][b] != a for b, a in lane_words[0].items())
                    needed = set(lane_words[0]) if phase == 0 else set()
                    if len(lane_words) == 2 and (phase == 1 or not conflict):
                        needed |= set(lane_words[1])
                    full = [b for b in needed if len(self.write_buffers[b]) >= self.depth(b)]
                    if full:
                        stalled = 'fill'
                    elif conflict and phase == 0:
                        reads = needed
                        phase = 1
                        stalled = 'conflict'
                    else:
                        reads = needed
                        phase = 0
                        for s in busy:
                            self.touch(s)
                        position += 1
                        pairs += 1
                        pixels += len(candidate.lanes)
                        last_issue = now
                        if candidate.last:
                            self.block_done = candidate.block + 1
                if stalled:
                    self.stats['stall_' + stalled] += 1

            # bank writes: every bank that no lane reads takes one buffered word
            for b in range(BANKS):
                if b not in reads and self.write_buffers[b]:
                    self.written[b] = self.write_buffers[b].popleft()
                    self.stats['bank_writes'] += 1
            self.stats['bank_reads'] += len(reads)

            # demand allocation a few cycles after the miss
            allocated = False
            if demand_wait is not None and now >= demand_wait[1]:
                tile = demand_wait[0]
                if self.find(tile) is None:
                    slot = self.victim(busy, True)
                    self.retag(slot, tile, self.block_done, True, now)
                    self.wait_slot = slot
                    allocated = True
                demand_wait = None
            if not allocated:
                self.prefetch_step(busy)

            self.issue(now)
            self.accept(now)
            self.fill(now)
            self.commit()
            occupancy += len(self.outstanding)
            now += 1
            if now > 50 * len(self.slots):
                raise RuntimeError('no progress at slot %d' % position)

        total = last_issue + 1 + PAST_TAG_STAGE
        self.stats['cycles'] = total
        self.stats['pixels'] = pixels
        self.stats['pairs'] = pairs
        self.stats['outstanding_sum'] = occupancy
        return self.stats


def report(name, regs, order, slots, stats, args):
    blocks_count = len(order)
    cycles = stats['cycles']
    print('scene %s: F_in %d, F_out %d, window %d x %d tiles at (%d, %d), %d pixels, %d blocks' % (
        name, regs['in_face_size'], 64 * regs['out_face_tiles'], regs['win_cols'], regs['win_rows'],
        regs['win_x0'], regs['win_y0'], stats['pixels'], blocks_count))
    print('  walk %s, probe distance %d blocks, write buffers %d words (full) and %d (half), commit queue %d, box queue %d' % (
        args.walk, args.distance, args.write_buffer, args.half_buffer, args.commit_queue, args.box_queue))
    print('  %d slots, %d bursts outstanding, skid buffer %d beats (hold %d), read latency %d, box reach %d' % (
        args.slots, args.outstanding, args.skid, args.skid_latency, args.read_latency, args.box_reach))
    print('  pixels per clock        %.3f  (%d pixels in %d cycles)' % (stats['pixels'] / cycles, stats['pixels'], cycles))
    print('  demand misses per block %.3f  (%d misses, %d tiles fetched, %d prefetched)' % (
        stats['demand_misses'] / blocks_count, stats['demand_misses'], stats['fetches'], stats['prefetches']))
    print('  read port occupancy     %.3f beats per clock, %.1f bursts outstanding on average' % (
        stats['beats_accepted'] / cycles, stats['outstanding_sum'] / cycles))
    print('  stall cycles            miss %d, conflict %d, full write buffer %d, probe slots %d, pipeline fill %d' % (
        stats['stall_miss'], stats['stall_conflict'], stats['stall_fill'], stats['probe_cycles'],
        TAG_STAGE + PAST_TAG_STAGE))
    print('  fill                    %d beats, %d stale, skid full %d cycles, fill held %d, commit held %d' % (
        stats['beats'], stats['stale_beats'], stats['rready_low'], stats['fill_blocked'], stats['commit_blocked']))
    print('  prefetch                %d boxes, %d dropped, %d cycles waiting for a victim' % (
        stats['boxes'], stats['boxes_dropped'], stats['prefetch_wait']))


def main(argv):
    parser = argparse.ArgumentParser(description='Transaction-level performance model of the tile cache.')
    parser.add_argument('--scene', choices=sorted(SCENES), default='workload')
    parser.add_argument('--walk', choices=['spec', 'column'], default='spec')
    parser.add_argument('--distance', type=int, default=3)
    parser.add_argument('--write-buffer', type=int, default=4)
    parser.add_argument('--half-buffer', type=int, default=2)
    parser.add_argument('--commit-queue', type=int, default=8)
    parser.add_argument('--box-queue', type=int, default=8)
    parser.add_argument('--allocate-delay', type=int, default=2)
    parser.add_argument('--lanes', type=int, choices=[1, 2], default=2)
    parser.add_argument('--slots', type=int, default=SLOTS, help='tile buffer slots')
    parser.add_argument('--outstanding', type=int, default=MAX_OUTSTANDING, help='bursts that the tracker holds')
    parser.add_argument('--skid', type=int, default=SKID_BEATS, help='skid buffer beats')
    parser.add_argument('--skid-latency', type=int, default=0,
                        help='cycles before the fill can take a beat that entered the skid buffer (1 in the RTL)')
    parser.add_argument('--read-latency', type=int, default=LATENCY_READ, help='cycles from a burst to its first beat')
    parser.add_argument('--box-reach', type=int, default=BOX_REACH, help='tiles a box grows toward a shared face edge')
    parser.add_argument('--sweep', action='store_true', help='pixels per clock over probe distance and write buffer depth')
    parser.add_argument('--vary', nargs='+', metavar='OPTION VALUE',
                        help='one line per value of a numeric option, the other options as given')
    args = parser.parse_args(argv[1:])

    matrix, coefficients = orientation(30, 20, 10)
    print('orientation R = Rz(30) Ry(20) Rx(10)')
    for r in range(3):
        print('  %s   Q1.16 %s' % (' '.join('%+.6f' % v for v in matrix[r]),
                                    ' '.join('%7d' % c for c in coefficients[3 * r:3 * r + 3])))
    regs = scene_registers(args.scene)
    if args.sweep:
        sweep(regs, args)
        return 0
    if args.vary:
        return vary(regs, args, args.vary[0], args.vary[1:])
    order, slots = stream(regs, args.walk, args.distance, args.lanes)
    stats = Model(regs, slots, order, args).run()
    report(args.scene, regs, order, slots, stats, args)
    return 0


def sweep(regs, args):
    print('pixels per clock, scene %s, walk %s' % (args.scene, args.walk))
    depths = [2, 3, 4, 6]
    print('  distance  ' + '  '.join('buffer %d' % w for w in depths))
    for distance in range(1, 6):
        order, slots = stream(regs, args.walk, distance, args.lanes)
        figures = []
        for depth in depths:
            args.distance = distance
            args.write_buffer = depth
            stats = Model(regs, slots, order, args).run()
            figures.append('%8.3f' % (stats['pixels'] / stats['cycles']))
        print('  %8d  %s' % (distance, '  '.join(figures)))


def vary(regs, args, name, values):
    name = name.lstrip('-').replace('-', '_')
    if name in ('walk', 'lanes', 'scene', 'sweep', 'vary') or not isinstance(getattr(args, name, None), int):
        print('--vary: %s is not a numeric option of the model' % name, file=sys.stderr)
        return 2
    try:
        values = [int(v) for v in values]
    except ValueError:
        print('--vary: values must be integers', file=sys.stderr)
        return 2
    if not values:
        print('--vary: no values for %s' % name, file=sys.stderr)
        return 2
    print('scene %s, walk %s, %s varied' % (args.scene, args.walk, name))
    print('  %12s  %8s  %7s  %6s  %9s  %8s  %9s  %10s  %11s' % (
        name, 'px/clk', 'cycles', 'miss', 'full wb', 'fill held', 'commit held', 'skid full', 'outstanding'))
    streams = {}
    for value in values:
        setattr(args, name, value)
        if args.distance not in streams:
            streams[args.distance] = stream(regs, args.walk, args.distance, args.lanes)
        order, slots = streams[args.distance]
        stats = Model(regs, slots, order, args).run()
        print('  %12d  %8.3f  %7d  %6d  %9d  %8d  %9d  %10d  %11.1f' % (
            value, stats['pixels'] / stats['cycles'], stats['cycles'], stats['stall_miss'], stats['stall_fill'],
            stats['fill_blocked'], stats['commit_blocked'], stats['rready_low'], stats['outstanding_sum'] / stats['cycles']))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
