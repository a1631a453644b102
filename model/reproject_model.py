#!/usr/bin/env python3
import math
import sys

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
STEP_BITS = 32
STEP_MASK = (1 << STEP_BITS) - 1
UNIT = 1 << 16


# TABLES

def _table(value):
    return [math.floor(value(i) + 0.5) for i in range(257)]


def _sin_value(i):
    return math.sin(math.pi / 2 * i / 256) * 65536


def _tan_value(i):
    return math.tan(math.pi / 4 * i / 256) * 65536


def _rcp_value(i):
    return 2 ** 27 / (256 + i)


def _atn_value(i):
    return 4 / math.pi * math.atan(i / 256) * 65536


TABLE_VALUES = {
    'SIN': _sin_value,
    'TAN': _tan_value,
    'RCP': _rcp_value,
    'ATN': _atn_value,
}

SIN = _table(_sin_value)
TAN = _table(_tan_value)
RCP = _table(_rcp_value)
ATN = _table(_atn_value)


def tables():
    """The four tables by name, as the model uses them now."""
    module = sys.modules[__name__]
    return {name: getattr(module, name) for name in TABLE_VALUES}


# Entry-and-difference form of each table as the RTL stores it: index
# range, base width and step width. The step is the next entry less this one
# (this one less the next for the falling RCP table).
TABLE_FORMS = {
    'SIN': (256, 16, 9),
    'TAN': (256, 16, 9),
    'RCP': (256, 20, 11),
    'ATN': (257, 17, 9),
}


def table_form(name):
    """List of (base, step) pairs of a table in its stored form."""
    table = tables()[name]
    count = TABLE_FORMS[name][0]
    pairs = []
    for i in range(count):
        if i == 256:
            pairs.append((table[256], 0))
        elif name == 'RCP':
            pairs.append((table[i], table[i] - table[i + 1]))
        else:
            pairs.append((table[i], table[i + 1] - table[i]))
    return pairs


# HELPERS

def signed(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rounded_ratio(numerator, denominator):
    """round(numerator / denominator), half up, for positive integers."""
    return (2 * numerator + denominator) // (2 * denominator)


# PHASE, SINE, COSINE AND TANGENT

def phase(coordinate, step, start):
    """Phase of a coordinate; the step carries 8 fraction bits below the phase."""
    product = (coordinate * step) & STEP_MASK
    return (start + ((product + (1 << 7)) >> 8)) & PHASE_MASK


def sine(p):
    quadrant = p >> 22
    r = p & 0x3FFFFF
    if quadrant & 1:
        r = 0x3FFFFF - r
    i = r >> 14
    f = r & 0x3FFF
    m = SIN[i] + (((SIN[i + 1] - SIN[i]) * f + (1 << 13)) >> 14)
    return -m if quadrant >= 2 else m


def cosine(p):
    return sine((p + (1 << 22)) & PHASE_MASK)


def tangent(p):
    ps = signed(p, PHASE_BITS)
    a = min(abs(ps), (1 << 21) - 1)
    i = a >> 13
    f = a & 0x1FFF
    m = TAN[i] + (((TAN[i + 1] - TAN[i]) * f + (1 << 12)) >> 13)
    return m if ps >= 0 else -m


# FACES

# (N, U, V) of each face
FACES = (
    ((1, 0, 0), (0, 0, -1), (0, -1, 0)),
    ((-1, 0, 0), (0, 0, 1), (0, -1, 0)),
    ((0, 1, 0), (1, 0, 0), (0, 0, 1)),
    ((0, -1, 0), (1, 0, 0), (0, 0, -1)),
    ((0, 0, 1), (1, 0, 0), (0, -1, 0)),
    ((0, 0, -1), (-1, 0, 0), (0, -1, 0)),
)


def _dot(axis, vector):
    return sum(axis[k] * vector[k] for k in range(3))


# DIRECTION AND ORIENTATION

def latitude_cosine(out_eac, p_y):
    """The ray generator's cos_lat output (0 for EAC output)."""
    return 0 if out_eac else cosine(p_y)


def direction(out_eac, face_out, p_x, p_y):
    if out_eac:
        t_a = tangent(p_x)
        t_b = tangent(p_y)
        normal, across, down = FACES[face_out]
        return tuple(UNIT * normal[k] + t_a * across[k] + t_b * down[k] for k in range(3))
    cos_phi = cosine(p_y)
    d_x = (cos_phi * sine(p_x) + (1 << 15)) >> 16
    d_y = sine(p_y)
    d_z = (cos_phi * cosine(p_x) + (1 << 15)) >> 16
    return d_x, d_y, d_z


def rotate(rot, d):
    """Rotated direction e; rot is the nine signed coefficients, row-major."""
    return tuple((sum(rot[3 * r + c] * d[c] for c in range(3)) + (1 << 15)) >> 16 for r in range(3))


# FACE PROJECTOR

def major_axis(e):
    """Input face, M, s and t of a rotated direction."""
    size = [abs(v) for v in e]
    if size[0] >= size[1] and size[0] >= size[2]:
        axis = 0
    elif size[1] >= size[2]:
        axis = 1
    else:
        axis = 2
    face = 2 * axis + (1 if e[axis] < 0 else 0)
    normal, across, down = FACES[face]
    return face, _dot(normal, e), _dot(across, e), _dot(down, e)


def reciprocal(major):
    """(r, n) with r close to 2^(19+n) / M."""
    if major == 0:
        major = 1
    n = major.bit_length() - 1
    if n > 19:
        raise ValueError('M out of range: %d' % major)
    m = major << (19 - n)
    i = (m >> 11) & 0xFF
    f = m & 0x7FF
    r = RCP[i] - (((RCP[i] - RCP[i + 1]) * f + (1 << 10)) >> 11)
    return r, n


def minor_scale(v, r, n):
    t = (v * r + (1 << (n + 2))) >> (n + 3)
    return max(-UNIT, min(UNIT, t))


def arctangent(v):
    a = abs(v)
    i = a >> 8
    f = a & 255
    if i == 256:
        m = UNIT
    else:
        m = ATN[i] + (((ATN[i + 1] - ATN[i]) * f + (1 << 7)) >> 8)
    return m if v >= 0 else -m


def pixel_scale(a, in_face_size):
    return (((a + UNIT) * in_face_size + (1 << 10)) >> 11) - 32


def project(e, in_face_size):
    """(face, x_q, y_q) of a rotated direction."""
    face, major, s, t = major_axis(e)
    r, n = reciprocal(major)
    x_q = pixel_scale(arctangent(minor_scale(s, r, n)), in_face_size)
    y_q = pixel_scale(arctangent(minor_scale(t, r, n)), in_face_size)
    return face, x_q, y_q


# FOOTPRINT AND SAMPLE POSITION

def level_select(out_eac, fp_lon, fp_lat, cos_lat):
    """1 for half resolution; cos_lat is lane 0's latitude cosine."""
    if fp_lat >= 1 << 17:
        return 1
    return int(not out_eac and cos_lat * fp_lon >= 1 << 33)


def sample_position(x_q, y_q, level):
    """(x_0, y_0, f_x, f_y) at the chosen level."""
    if level:
        x_q = (x_q - 32) >> 1
        y_q = (y_q - 32) >> 1
    return x_q >> 6, y_q >> 6, x_q & 63, y_q & 63


# TILE CACHE

TILE_STEP = 28


def tile_axis(x_0, level):
    """Tile index and local position of a quad's first column or row."""
    if level:
        i = (x_0 + 1) // (TILE_STEP // 2)
        return i, x_0 + 1 - (TILE_STEP // 2) * i
    i = (x_0 + 2) // TILE_STEP
    return i, x_0 + 2 - TILE_STEP * i


def tile_index(x_0, y_0, level):
    """(i, j, c_x, c_y) of a quad."""
    i, c_x = tile_axis(x_0, level)
    j, c_y = tile_axis(y_0, level)
    return i, j, c_x, c_y


def bank_address(slot, c_x, c_y, level):
    """(bank, address, upper) of local pixel (c_x, c_y); upper selects bits 63:32."""
    if level:
        bank = 16 + 2 * (c_y & 1) + ((c_x >> 1) & 1)
        address = (slot & 7) << 5 | ((c_x >> 2) & 3) << 3 | ((c_y >> 1) & 7)
    else:
        bank = 4 * (c_y & 3) + ((c_x >> 1) & 3)
        address = (slot & 7) << 5 | ((c_x >> 3) & 3) << 3 | ((c_y >> 2) & 7)
    return bank, address, c_x & 1


def quad_words(slot, c_x, c_y, level):
    """Distinct (bank, address) words that a quad reads."""
    words = []
    for dy in (0, 1):
        for dx in (0, 1):
            bank, address, _ = bank_address(slot, c_x + dx, c_y + dy, level)
            if (bank, address) not in words:
                words.append((bank, address))
    return words


# PIXELS

def components(pixel):
    return pixel & 1023, (pixel >> 10) & 1023, (pixel >> 20) & 1023


def pack(y, cb, cr):
    return y | cb << 10 | cr << 20


def half_average(a, b, c, d):
    """Half-resolution pixel from its four full-resolution pixels."""
    parts = zip(components(a), components(b), components(c), components(d))
    return pack(*[(w + x + y + z + 2) >> 2 for w, x, y, z in parts])


def half_texel(texel, face, j, k):
    return half_average(texel(face, 2 * j, 2 * k), texel(face, 2 * j + 1, 2 * k),
                        texel(face, 2 * j, 2 * k + 1), texel(face, 2 * j + 1, 2 * k + 1))


def quad(texel, face, x_0, y_0, level):
    """(p00, p10, p01, p11) of the chosen level; texel(face, x, y) reads the padded plane."""
    fetch = (lambda x, y: half_texel(texel, face, x, y)) if level else (lambda x, y: texel(face, x, y))
    return fetch(x_0, y_0), fetch(x_0 + 1, y_0), fetch(x_0, y_0 + 1), fetch(x_0 + 1, y_0 + 1)


def bilinear(p00, p10, p01, p11, f_x, f_y):
    result = []
    for a, b, c, d in zip(components(p00), components(p10), components(p01), components(p11)):
        h_0 = (64 - f_x) * a + f_x * b
        h_1 = (64 - f_x) * c + f_x * d
        result.append(((64 - f_y) * h_0 + f_y * h_1 + (1 << 11)) >> 12)
    return pack(*result)


def block_gradient(luma):
    """Gradient of a 16 x 16 block of output luma, luma[row][column]."""
    total = 0
    for r in range(16):
        for c in range(15):
            total += abs(luma[r][c + 1] - luma[r][c])
    for r in range(15):
        for c in range(16):
            total += abs(luma[r + 1][c] - luma[r][c])
    return total


# REGISTERS

IDENTITY = (UNIT, 0, 0, 0, UNIT, 0, 0, 0, UNIT)


def rotation(yaw=0.0, pitch=0.0, roll=0.0):
    """Q1.16 coefficients of R = Ry(yaw) Rx(pitch) Rz(roll), angles in degrees."""
    cy, sy = math.cos(math.radians(yaw)), math.sin(math.radians(yaw))
    cp, sp = math.cos(math.radians(pitch)), math.sin(math.radians(pitch))
    cr, sr = math.cos(math.radians(roll)), math.sin(math.radians(roll))
    ry = ((cy, 0, sy), (0, 1, 0), (-sy, 0, cy))
    rx = ((1, 0, 0), (0, cp, -sp), (0, sp, cp))
    rz = ((cr, -sr, 0), (sr, cr, 0), (0, 0, 1))

    def product(a, b):
        return [[sum(a[r][k] * b[k][c] for k in range(3)) for c in range(3)] for r in range(3)]

    matrix = product(product(ry, rx), rz)
    limit = (1 << 17) - 1
    return tuple(max(-limit - 1, min(limit, math.floor(matrix[r][c] * UNIT + 0.5)))
                 for r in range(3) for c in range(3))


def erp_registers(tiles_x, tiles_y, in_face_size, rot=IDENTITY):
    """Frame registers for ERP output of the whole frame, as software computes them."""
    width = 64 * tiles_x
    height = 64 * tiles_y
    return {
        'out_eac': 0,
        'in_face_size': in_face_size,
        'out_tiles_x': tiles_x,
        'out_tiles_y': tiles_y,
        'out_face_tiles': 0,
        'win_x0': 0,
        'win_y0': 0,
        'win_cols': tiles_x,
        'win_rows': tiles_y,
        'step_x': rounded_ratio(1 << 32, width) & STEP_MASK,
        'start_x': (rounded_ratio(1 << 24, 2 * width) - (1 << 23)) & PHASE_MASK,
        'step_y': ((1 << 32) - rounded_ratio(1 << 32, 2 * height)) & STEP_MASK,
        'start_y': ((1 << 22) - rounded_ratio(1 << 24, 4 * height)) & PHASE_MASK,
        'rot': tuple(rot),
        'fp_lon': rounded_ratio(UNIT * 4 * in_face_size, width),
        'fp_lat': rounded_ratio(UNIT * 2 * in_face_size, height),
    }


def eac_registers(face_tiles, in_face_size, rot=IDENTITY):
    """Frame registers for EAC output of the whole frame, as software computes them."""
    face_size = 64 * face_tiles
    step = rounded_ratio(1 << 32, 4 * face_size)
    start = (rounded_ratio(1 << 24, 8 * face_size) - (1 << 21)) & PHASE_MASK
    return {
        'out_eac': 1,
        'in_face_size': in_face_size,
        'out_tiles_x': 3 * face_tiles,
        'out_tiles_y': 2 * face_tiles,
        'out_face_tiles': face_tiles,
        'win_x0': 0,
        'win_y0': 0,
        'win_cols': 3 * face_tiles,
        'win_rows': 2 * face_tiles,
        'step_x': step,
        'start_x': start,
        'step_y': step,
        'start_y': start,
        'rot': tuple(rot),
        'fp_lon': 0,
        'fp_lat': rounded_ratio(UNIT * in_face_size, face_size),
    }


# RAY AND PIXEL

def output_coordinates(regs, x, y):
    """(face_out, c_x, c_y) that the walker gives for frame pixel (X, Y)."""
    if not regs['out_eac']:
        return 0, x, y
    face_size = 64 * regs['out_face_tiles']
    return 3 * (y // face_size) + x // face_size, x % face_size, y % face_size


def ray(regs, face_out, c_x, c_y):
    """Everything the ray generator and the face projector compute for one lane."""
    out_eac = regs['out_eac']
    p_x = phase(c_x, regs['step_x'], regs['start_x'])
    p_y = phase(c_y, regs['step_y'], regs['start_y'])
    d = direction(out_eac, face_out, p_x, p_y)
    e = rotate(regs['rot'], d)
    face, major, s, t = major_axis(e)
    r, n = reciprocal(major)
    t_s = minor_scale(s, r, n)
    t_t = minor_scale(t, r, n)
    a_s = arctangent(t_s)
    a_t = arctangent(t_t)
    return {
        'p_x': p_x, 'p_y': p_y, 'cos_lat': latitude_cosine(out_eac, p_y),
        'd': d, 'e': e, 'face': face, 'M': major, 's': s, 't': t, 'r': r, 'n': n,
        't_s': t_s, 't_t': t_t, 'a_s': a_s, 'a_t': a_t,
        'x_q': pixel_scale(a_s, regs['in_face_size']),
        'y_q': pixel_scale(a_t, regs['in_face_size']),
    }


def pixel(regs, texel, face_out, c_x, c_y, cos_lat0=None):
    """Output pixel word of one lane; cos_lat0 is lane 0's latitude cosine (own by default)."""
    trace = ray(regs, face_out, c_x, c_y)
    cos_lat = trace['cos_lat'] if cos_lat0 is None else cos_lat0
    level = level_select(regs['out_eac'], regs['fp_lon'], regs['fp_lat'], cos_lat)
    x_0, y_0, f_x, f_y = sample_position(trace['x_q'], trace['y_q'], level)
    return bilinear(*quad(texel, trace['face'], x_0, y_0, level), f_x, f_y)


# WALK AND RENDER

def walk(regs):
    """Block rows of the window in walk order: (tx, ty, X, Y, last row of the tile)."""
    for ty in range(regs['win_y0'], regs['win_y0'] + regs['win_rows']):
        for k in range(regs['win_cols']):
            tx = regs['win_x0'] + k
            for column in range(4):
                rows = range(4) if (k + column) % 2 == 0 else range(3, -1, -1)
                for count, row in enumerate(rows):
                    for line in range(16):
                        last = column == 3 and count == 3 and line == 15
                        yield tx, ty, 64 * tx + 16 * column, 64 * ty + 16 * row + line, last


def render_window(regs, texel, lanes=2):
    """Block rows [(X, Y, 16 words)] and gradient words [(tx, ty, word)] in write order."""
    rows = []
    gradients = []
    block = []
    tile_sum = 0
    for tx, ty, x, y, last in walk(regs):
        words = []
        for pair in range(16 // lanes):
            cos_lat0 = None
            for lane in range(lanes):
                face_out, c_x, c_y = output_coordinates(regs, x + lanes * pair + lane, y)
                if lane == 0:
                    cos_lat0 = ray(regs, face_out, c_x, c_y)['cos_lat']
                words.append(pixel(regs, texel, face_out, c_x, c_y, cos_lat0))
        rows.append((x, y, words))
        block.append([w & 1023 for w in words])
        if len(block) == 16:
            tile_sum += block_gradient(block)
            block = []
        if last:
            gradients.append((tx, ty, tile_sum & 0xFFFFFFFF))
            tile_sum = 0
    return rows, gradients


# SELF TEST

def _check(results, name, condition, detail=''):
    results.append((name, bool(condition), detail))


# The definitions evaluated in another order, to catch a damaged table.
ALTERNATE_VALUES = {
    'SIN': lambda i: 65536 * math.sin(math.pi * i / 512),
    'TAN': lambda i: 65536 * math.tan(math.pi * i / 1024),
    'RCP': lambda i: 134217728 / (256 + i),
    'ATN': lambda i: 65536 * 4 * math.atan(i / 256) / math.pi,
}


def _near_tie(value):
    return abs(value - math.floor(value) - 0.5) < 1e-6


def selftest():
    """Checks of the model's own invariants; returns a list of (name, passed, detail)."""
    results = []
    table = tables()
    ends = {'SIN': (0, 65536), 'TAN': (0, 65536), 'RCP': (1 << 19, 1 << 18), 'ATN': (0, 65536)}

    # table end points, order and ties
    for name, (first, last) in ends.items():
        values = table[name]
        _check(results, '%s end points' % name, len(values) == 257 and values[0] == first and values[256] == last,
               '%d %d' % (values[0], values[-1]))
        falling = name == 'RCP'
        steps = [values[i + 1] - values[i] for i in range(256)]
        bad = [i for i, step in enumerate(steps) if (step >= 0 if falling else step <= 0)]
        _check(results, '%s monotonic' % name, not bad, 'first bad step at %s' % bad[:1])
        ties = [i for i in range(257) if _near_tie(TABLE_VALUES[name](i))]
        _check(results, '%s free of rounding ties' % name, not ties, str(ties[:4]))
        reference = [math.floor(ALTERNATE_VALUES[name](i) + 0.5) for i in range(257)]
        wrong = [i for i in range(257) if i >= len(values) or values[i] != reference[i]]
        _check(results, '%s matches its definition' % name, not wrong, 'first wrong entry at %s' % wrong[:1])

    # stored form widths
    for name, (count, base_bits, step_bits) in TABLE_FORMS.items():
        pairs = table_form(name)
        wide = [i for i, (base, step) in enumerate(pairs)
                if not (0 <= base < 1 << base_bits and 0 <= step < 1 << step_bits)]
        _check(results, '%s stored form fits %d and %d bits' % (name, base_bits, step_bits), not wide, str(wide[:4]))

    # sine, cosine and tangent
    quarter = 1 << 22
    _check(results, 'sine at quarter turns',
           [sine(k * quarter) for k in range(4)] == [0, 65536, 0, -65536])
    _check(results, 'cosine at quarter turns',
           [cosine(k * quarter) for k in range(4)] == [65536, 0, -65536, 0])
    probes = [p for p in range(0, 1 << 24, 4093)] + [PHASE_MASK, quarter - 1, quarter + 1]
    _check(results, 'sine within unity', all(abs(sine(p)) <= 65536 for p in probes))
    rising = [sine(p) for p in range(0, quarter + 1, 997)]
    _check(results, 'sine rising in the first quarter', all(a <= b for a, b in zip(rising, rising[1:])))
    _check(results, 'sine error', max(abs(sine(p) - 65536 * math.sin(2 * math.pi * p / (1 << 24))) for p in probes) < 1.5)
    _check(results, 'tangent range', all(abs(tangent(p)) <= 65536 for p in probes))
    _check(results, 'tangent at one eighth', tangent(1 << 21) == 65536 and tangent((-(1 << 21)) & PHASE_MASK) == -65536)

    # phase against the exact angle of each pixel centre
    for name, regs in (('ERP 7680 x 3840', erp_registers(120, 60, 2560)),
                       ('ERP 5760 x 2880', erp_registers(90, 45, 2560)),
                       ('ERP 8192 x 4096', erp_registers(128, 64, 2560)),
                       ('EAC F_out 2560', eac_registers(40, 2560))):
        if regs['out_eac']:
            size = 64 * regs['out_face_tiles']
            axes = (('x', size, lambda c: (c + 0.5) / (4 * size) - 0.125, 4 * size),
                    ('y', size, lambda c: (c + 0.5) / (4 * size) - 0.125, 4 * size))
        else:
            width = 64 * regs['out_tiles_x']
            height = 64 * regs['out_tiles_y']
            axes = (('x', width, lambda c: (c + 0.5) / width - 0.5, width),
                    ('y', height, lambda c: 0.25 - (c + 0.5) / (2 * height), 2 * height))
        worst = 0.0
        turn = 1 << PHASE_BITS
        for axis, count, angle, pixels_per_turn in axes:
            for c in range(count):
                miss = (phase(c, regs['step_' + axis], regs['start_' + axis]) - angle(c) * turn) % turn
                worst = max(worst, min(miss, turn - miss) * pixels_per_turn / turn)
        _check(results, 'phase within 1/128 pixel, %s' % name, worst <= 1 / 128, 'worst %.4f pixel' % worst)

    # reciprocal
    worst = 0.0
    for m in range(1 << 19, 1 << 20, 7):
        r, n = reciprocal(m)
        worst = max(worst, abs(r - 2.0 ** (19 + n) / m) / 2 ** 19)
    _check(results, 'reciprocal relative error below 2^-16', worst < 2 ** -16, '%.3g' % worst)
    _check(results, 'reciprocal of zero and one', reciprocal(0) == (1 << 19, 0) and reciprocal(1) == (1 << 19, 0))

    # rotated direction width
    corner = (1 << 17) - 1
    extreme = [rotate([sign * (corner + (sign < 0)) for _ in range(9)], (65536 * dsign,) * 3)
               for sign in (1, -1) for dsign in (1, -1)]
    _check(results, 'rotated direction fits 20 bits', all(-(1 << 19) <= v < 1 << 19 for e in extreme for v in e))

    # x_q range and monotonic pixel scaling
    sizes = [56, 58, 64, 1000, 2560, 4094, 4096]
    for size in sizes:
        low = pixel_scale(-UNIT, size)
        high = pixel_scale(UNIT, size)
        ordered = all(pixel_scale(a, size) <= pixel_scale(a + 97, size) for a in range(-UNIT, UNIT - 96, 97))
        _check(results, 'x_q range at F_in %d' % size,
               low == -32 and high == 64 * size - 32 and ordered and high < 1 << 19, '%d %d' % (low, high))

    # quad inside its tile and inside the padded plane
    for size in sizes:
        faults = []
        for level in (0, 1):
            first = sample_position(-32, -32, level)[0]
            last = sample_position(64 * size - 32, 64 * size - 32, level)[0]
            width = 28 if not level else 14
            for x_0 in range(first, last + 1):
                i, c_x = tile_axis(x_0, level)
                low_column = 2 * x_0 if level else x_0
                high_column = 2 * x_0 + 3 if level else x_0 + 1
                if not (0 <= c_x < width and low_column >= -2 and high_column <= size + 1):
                    faults.append((level, x_0))
                if not (28 * i - 2 <= low_column and high_column <= min(28 * i + 29, size + 1)):
                    faults.append((level, x_0))
        _check(results, 'quad inside the tile at F_in %d' % size, not faults, str(faults[:4]))

    # a half-resolution pixel centre samples that pixel alone
    regs = eac_registers(1, 128)
    regs.update(win_x0=1, win_y0=0, win_cols=1, win_rows=1)
    trace = ray(regs, *output_coordinates(regs, 64, 0))
    level = level_select(regs['out_eac'], regs['fp_lon'], regs['fp_lat'], trace['cos_lat'])
    position = sample_position(trace['x_q'], trace['y_q'], level)
    found = (trace['face'], trace['x_q'], trace['y_q'], level, position)
    _check(results, 'half-resolution centre', found == (1, 32, 32, 1, (0, 0, 0, 0)), str(found))
    centres = [sample_position(128 * j + 32, 128 * j + 32, 1) for j in range(-1, 64)]
    _check(results, 'half-resolution centres', centres == [(j, j, 0, 0) for j in range(-1, 64)])

    # banks of a quad
    clashes = []
    for level in (0, 1):
        span = 28 if not level else 14
        for c_y in range(span):
            for c_x in range(span):
                banks = [bank_address(3, c_x + dx, c_y + dy, level)[0] for dx in (0, 1) for dy in (0, 1)]
                words = quad_words(3, c_x, c_y, level)
                if len(set(bank for bank, _ in words)) != len(words) or len(set(banks)) > 4:
                    clashes.append((level, c_x, c_y))
    _check(results, 'quad words in distinct banks', not clashes, str(clashes[:4]))

    # EAC identity maps every face onto itself
    worst = 0
    for size_in, tiles_out in ((56, 1), (2560, 40), (1000, 3)):
        regs = eac_registers(tiles_out, size_in)
        face_size = 64 * tiles_out
        for face_out in range(6):
            for c_x, c_y in ((0, 0), (face_size - 1, 0), (0, face_size - 1), (face_size // 2, face_size // 3),
                             (face_size - 1, face_size - 1)):
                trace = ray(regs, face_out, c_x, c_y)
                ideal_x = (signed(trace['p_x'], PHASE_BITS) / (1 << 21) + 1) * 32 * size_in - 32
                ideal_y = (signed(trace['p_y'], PHASE_BITS) / (1 << 21) + 1) * 32 * size_in - 32
                miss = max(abs(trace['x_q'] - ideal_x), abs(trace['y_q'] - ideal_y))
                if trace['face'] != face_out:
                    miss = float('inf')
                worst = max(worst, miss)
    _check(results, 'EAC identity maps faces onto themselves', worst < 4, 'worst %.2f / 64 pixel' % worst)

    # ERP identity puts the face centres at the right pixels
    regs = erp_registers(8, 4, 128)
    centres = {4: (256, 128), 0: (384, 128), 5: (0, 128), 1: (128, 128)}
    misses = []
    for face, (x, y) in centres.items():
        trace = ray(regs, 0, x, y)
        if trace['face'] != face or abs(trace['x_q'] - 4064) > 64 or abs(trace['y_q'] - 4064) > 64:
            misses.append((face, trace['face'], trace['x_q'], trace['y_q']))
    trace = ray(regs, 0, 10, 0)
    if trace['face'] != 2:
        misses.append(('top', trace['face']))
    _check(results, 'ERP identity face centres', not misses, str(misses))

    # filter
    samples = [0, 1, 511, 512, 1022, 1023]
    wrong = []
    for a in samples:
        for b in samples:
            for f in (0, 1, 31, 32, 63):
                p00 = pack(a, b, a)
                p11 = pack(b, a, 1023 - a)
                value = bilinear(p00, p11, p11, p00, f, 63 - f)
                if bilinear(p00, p11, p00, p11, 0, f) != p00 or bilinear(p00, p00, p00, p00, f, f) != p00:
                    wrong.append((a, b, f))
                if value >> 30:
                    wrong.append((a, b, f))
    _check(results, 'bilinear end points', not wrong, str(wrong[:4]))

    # render of a constant texture
    regs = eac_registers(1, 56, rotation(30, 20, 10))
    regs.update(win_x0=1, win_y0=1, win_cols=1, win_rows=1)
    word = pack(700, 300, 100) | 3 << 30
    rows, gradients = render_window(regs, lambda face, x, y: word)
    flat = all(w == word & 0x3FFFFFFF for _, _, words in rows for w in words)
    _check(results, 'render of a constant texture',
           len(rows) == 256 and flat and gradients == [(1, 1, 0)], '%d rows %s' % (len(rows), gradients))
    order = [(x, y) for _, _, x, y, _ in walk(regs)]
    _check(results, 'walk covers the tile once', sorted(order) == [(64 + 16 * c, 64 + r) for c in range(4) for r in range(64)])
    return results


def main(argv):
    if argv[1:] != ['--selftest']:
        print('usage: reproject_model.py --selftest', file=sys.stderr)
        return 2
    results = selftest()
    for name, passed, detail in results:
        print('%s %s%s' % ('PASS' if passed else 'FAIL', name, '' if passed or not detail else ' (%s)' % detail))
    failed = sum(1 for _, passed, _ in results if not passed)
    print('%d passed, %d failed' % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
