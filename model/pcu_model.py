# Chunk-level reference model of the PCU

import math

import pcu_fp
from pcu_fp import fma, rcp, sqrt, negate, to_signed

MAX_NODES = 512
MAX_GAUSSIANS = 512
MAX_LEVEL = 15
ZERO = 0x00000000

# register map
REG_VIEWPORT = 0x010
REG_NEAR = 0x014
REG_FAR = 0x018
REG_LOD_SCALE = 0x01C
REG_MATRIX = 0x040
REG_ROW = 0x080


class Config:
    def __init__(self):
        self.viewport = 0
        self.near = 0
        self.far = 0
        self.lod_scale = 0
        self.matrix = [0] * 16
        self.rows = [(0, 0, 0, 0) for _ in range(5)]

    @property
    def last_column(self):
        return self.viewport & 0xFF

    @property
    def last_row(self):
        return (self.viewport >> 8) & 0xFF

    @property
    def near_fx(self):
        return to_signed(pcu_fp.fp32_to_fixed_depth(self.near), 32)

    @property
    def far_fx(self):
        return to_signed(pcu_fp.fp32_to_fixed_depth(self.far), 32)

    def writes(self):
        lines = [
            (REG_VIEWPORT, self.viewport),
            (REG_NEAR, self.near),
            (REG_FAR, self.far),
            (REG_LOD_SCALE, self.lod_scale),
        ]
        lines += [(REG_MATRIX + 4 * k, self.matrix[k]) for k in range(16)]
        for k, (a, b, c, d) in enumerate(self.rows):
            lines.append((REG_ROW + 12 * k, (a & 0xFFFF) | ((b & 0xFFFF) << 16)))
            lines.append((REG_ROW + 12 * k + 4, c & 0xFFFF))
            lines.append((REG_ROW + 12 * k + 8, d & 0xFFFFFF))
        return lines

    @classmethod
    def from_writes(cls, lines):
        config = cls()
        rows = [[0, 0, 0, 0] for _ in range(5)]
        for address, data in lines:
            address &= 0xFFC
            if address == REG_VIEWPORT:
                config.viewport = data & 0xFFFF
            elif address == REG_NEAR:
                config.near = data
            elif address == REG_FAR:
                config.far = data
            elif address == REG_LOD_SCALE:
                config.lod_scale = data & 0xFFFFFF
            elif REG_MATRIX <= address < REG_MATRIX + 64:
                config.matrix[(address - REG_MATRIX) // 4] = data
            elif REG_ROW <= address < REG_ROW + 60:
                k, field = divmod(address - REG_ROW, 12)
                if field == 0:
                    rows[k][0] = to_signed(data, 16)
                    rows[k][1] = to_signed(data >> 16, 16)
                elif field == 4:
                    rows[k][2] = to_signed(data, 16)
                else:
                    rows[k][3] = to_signed(data, 24)
        config.rows = [tuple(row) for row in rows]
        return config


# camera

def _sub(p, q):
    return [p[i] - q[i] for i in range(3)]


def _dot(p, q):
    return sum(p[i] * q[i] for i in range(3))


def _cross(p, q):
    return [p[1] * q[2] - p[2] * q[1], p[2] * q[0] - p[0] * q[2], p[0] * q[1] - p[1] * q[0]]


def _scale(p, s):
    return [s * v for v in p]


def _add(p, q):
    return [p[i] + q[i] for i in range(3)]


def _normalize(p):
    length = math.sqrt(_dot(p, p))
    return [v / length for v in p]


class Camera:

    def __init__(self, eye, target, up, focal, width, height, near, far, threshold=1.0):
        self.eye = list(eye)
        self.forward = _normalize(_sub(target, eye))
        self.right = _normalize(_cross(up, self.forward))
        self.up = _cross(self.forward, self.right)
        self.focal = focal
        self.width = width
        self.height = height
        self.near = near
        self.far = far
        self.threshold = threshold

    def view(self, point):
        offset = _sub(point, self.eye)
        return _dot(self.right, offset), _dot(self.up, offset), _dot(self.forward, offset)

    def pixel(self, point):
        x, y, z = self.view(point)
        return self.width / 2 + self.focal * x / z, self.height / 2 - self.focal * y / z, z

    def point_at(self, pixel_x, pixel_y, depth):
        x = (pixel_x - self.width / 2) * depth / self.focal
        y = (self.height / 2 - pixel_y) * depth / self.focal
        return _add(self.eye, _add(_scale(self.right, x), _add(_scale(self.up, y), _scale(self.forward, depth))))

    def config(self):
        config = Config()
        config.viewport = ((math.ceil(self.height / 16) - 1) << 8) | (math.ceil(self.width / 16) - 1)
        config.near = pcu_fp.float_to_fp32(self.near)
        config.far = pcu_fp.float_to_fp32(self.far)
        config.lod_scale = min((1 << 24) - 1, round(self.focal / self.threshold * 4096))

        # view-projection with the viewport map folded in
        row_x = _add(_scale(self.right, self.focal), _scale(self.forward, self.width / 2))
        row_y = _add(_scale(self.up, -self.focal), _scale(self.forward, self.height / 2))
        matrix = []
        for row in (row_x, row_y, self.forward, self.forward):
            matrix += row + [-_dot(row, self.eye)]
        config.matrix = [pcu_fp.float_to_fp32(value) for value in matrix]

        # side planes (left, right, top, bottom) and depth row
        normals = [
            _add(_scale(self.right, self.focal), _scale(self.forward, self.width / 2)),
            _add(_scale(self.right, -self.focal), _scale(self.forward, self.width / 2)),
            _add(_scale(self.up, -self.focal), _scale(self.forward, self.height / 2)),
            _add(_scale(self.up, self.focal), _scale(self.forward, self.height / 2)),
            self.forward,
        ]
        rows = []
        for normal in normals:
            normal = _normalize(normal)
            a, b, c = (max(-(1 << 15), min((1 << 15) - 1, round(v * (1 << 14)))) for v in normal)
            d = round(-_dot(normal, self.eye) * 256)
            rows.append((a, b, c, max(-(1 << 23), min((1 << 23) - 1, d))))
        config.rows = rows
        return config


# records

class Node:
    def __init__(self, center=(0, 0, 0), radius=0, error=0, first_child=0, child_count=0,
                 first_gaussian=0, gaussian_count=0, reserved=0):
        self.center = tuple(center)
        self.radius = radius
        self.error = error
        self.first_child = first_child
        self.child_count = child_count
        self.first_gaussian = first_gaussian
        self.gaussian_count = gaussian_count
        self.reserved = reserved

    def encode(self):
        cx, cy, cz = (v & 0x3FFFFF for v in self.center)
        return (cx | (cy << 22) | (cz << 44) | (self.radius << 66) | (self.error << 82)
                | (self.first_child << 98) | (self.child_count << 107)
                | (self.first_gaussian << 111) | (self.gaussian_count << 120) | (self.reserved << 127))

    @classmethod
    def decode(cls, word):
        return cls(
            center=(to_signed(word, 22), to_signed(word >> 22, 22), to_signed(word >> 44, 22)),
            radius=(word >> 66) & 0xFFFF,
            error=(word >> 82) & 0xFFFF,
            first_child=(word >> 98) & 0x1FF,
            child_count=(word >> 107) & 0xF,
            first_gaussian=(word >> 111) & 0x1FF,
            gaussian_count=(word >> 120) & 0x7F,
            reserved=word >> 127,
        )


GAUSSIAN_FIELDS = ("ox", "oy", "oz", "sxx", "sxy", "sxz", "syy", "syz", "szz", "opacity")


def encode_gaussian(fields):
    word = 0
    for k, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * k)
    return word


def decode_gaussian(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(10)]


class Chunk:
    def __init__(self, tag, nodes, gaussians, header_extra=0):
        self.tag = tag
        self.nodes = nodes
        self.gaussians = gaussians
        self.header_extra = header_extra

    def header(self):
        return len(self.nodes) | (len(self.gaussians) << 16) | (self.tag << 32) | self.header_extra

    def beats(self):
        words = [self.header()] + [node.encode() for node in self.nodes]
        region = 0
        for g, fields in enumerate(self.gaussians):
            region |= encode_gaussian(fields) << (160 * g)
        region_beats = (160 * len(self.gaussians) + 127) // 128
        words += [(region >> (128 * k)) & ((1 << 128) - 1) for k in range(region_beats)]
        return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def header_beat(node_count, gaussian_count, tag, last=False):
    return (last, node_count | (gaussian_count << 16) | (tag << 32))


# stream framing

class FilledChunk:
    def __init__(self, tag, node_count, gaussian_count, node_words, gaussian_words, fill_abort):
        self.tag = tag
        self.node_count = node_count
        self.gaussian_count = gaussian_count
        self.node_words = node_words
        self.gaussian_words = gaussian_words
        self.fill_abort = fill_abort


def split_stream(beats):
    chunks = []
    position = 0
    while position < len(beats):
        last, header = beats[position]
        position += 1
        node_count = header & 0x3FF
        gaussian_count = (header >> 16) & 0x3FF
        tag = (header >> 32) & 0x7F

        # header out of range
        if not (1 <= node_count <= MAX_NODES) or gaussian_count > MAX_GAUSSIANS:
            while not last and position < len(beats):
                last = beats[position][0]
                position += 1
            chunks.append(FilledChunk(tag, node_count, gaussian_count, [], [], True))
            continue

        # counted body; fill_last early or missing is a framing error
        body_beats = node_count + (160 * gaussian_count + 127) // 128
        body = []
        framing_error = last
        while not framing_error and len(body) < body_beats and position < len(beats):
            last, word = beats[position]
            position += 1
            body.append(word)
            if last and len(body) < body_beats:
                framing_error = True
        if not framing_error and not last:
            framing_error = True
            while not last and position < len(beats):
                last = beats[position][0]
                position += 1
        if framing_error:
            chunks.append(FilledChunk(tag, node_count, gaussian_count, [], [], True))
            continue

        region = 0
        for k, word in enumerate(body[node_count:]):
            region |= word << (128 * k)
        gaussian_words = [(region >> (160 * g)) & ((1 << 160) - 1) for g in range(gaussian_count)]
        chunks.append(FilledChunk(tag, node_count, gaussian_count, body[:node_count], gaussian_words, False))
    return chunks


# node test

def legal_node(node, index, node_count, gaussian_count):
    if node.child_count > 0:
        if node.first_child <= index or node.first_child + node.child_count > node_count:
            return False
    if node.gaussian_count > 0 and node.first_gaussian + node.gaussian_count > gaussian_count:
        return False
    return True


CULL, EMIT, DESCEND = range(3)


def node_decision(node, config):
    cx, cy, cz = node.center
    radius = pcu_fp.fp16_to_q14_8_magnitude(node.radius)
    error = pcu_fp.fp16_to_q14_8_magnitude(node.error)
    distances = [((a * cx + b * cy + c * cz) >> 14) + d for a, b, c, d in config.rows]
    depth = distances[4]
    if any(distance < -radius for distance in distances[:4]):
        return CULL
    if depth + radius < config.near_fx or depth - radius > config.far_fx:
        return CULL
    if node.child_count == 0 or error * config.lod_scale <= depth * (1 << 12):
        return EMIT
    return DESCEND


# projection

def _greater_equal(bits_a, bits_b):
    return pcu_fp.value32(bits_a) >= pcu_fp.value32(bits_b)


def _chain(terms, start):
    total = start
    for left, right in terms:
        total = fma(left, right, total)
    return total


def project_registers(config, center, fields):
    M = config.matrix
    ox, oy, oz, *covariance, _ = [pcu_fp.fp16_to_fp32(value) for value in fields]
    sxx, sxy, sxz, syy, syz, szz = covariance
    cx, cy, cz = (pcu_fp.q14_8_to_fp32(value & 0x3FFFFF) for value in center)
    r = {}

    # mean and clip position
    r["mx"] = fma(ox, pcu_fp.FP32_ONE, cx)
    r["my"] = fma(oy, pcu_fp.FP32_ONE, cy)
    r["mz"] = fma(oz, pcu_fp.FP32_ONE, cz)
    xc = fma(M[0], r["mx"], fma(M[1], r["my"], fma(M[2], r["mz"], M[3])))
    yc = fma(M[4], r["mx"], fma(M[5], r["my"], fma(M[6], r["mz"], M[7])))
    w = fma(M[12], r["mx"], fma(M[13], r["my"], fma(M[14], r["mz"], M[15])))
    rw = rcp(w)
    px = fma(xc, rw, ZERO)
    py = fma(yc, rw, ZERO)

    # Jacobian of the pixel map
    t = [[fma(negate(p), M[12 + k], M[4 * row + k]) for k in range(3)] for row, p in ((0, px), (1, py))]
    j = [[fma(t[row][k], rw, ZERO) for k in range(3)] for row in range(2)]

    # J Sigma, then J Sigma J^T with the low-pass term
    sigma = [[sxx, sxy, sxz], [sxy, syy, syz], [sxz, syz, szz]]
    T = [[_chain([(j[row][k], sigma[k][col]) for k in range(3)], ZERO) for col in range(3)]
         for row in range(2)]
    a = _chain([(T[0][k], j[0][k]) for k in range(3)], pcu_fp.FP32_LOW_PASS)
    b = _chain([(T[0][k], j[1][k]) for k in range(3)], ZERO)
    c = _chain([(T[1][k], j[1][k]) for k in range(3)], pcu_fp.FP32_LOW_PASS)

    # conic and radius
    bb = fma(b, b, ZERO)
    det = fma(a, c, negate(bb))
    rd = rcp(det)
    ka = fma(c, rd, ZERO)
    kb = fma(negate(b), rd, ZERO)
    kc = fma(a, rd, ZERO)
    s = fma(a, pcu_fp.FP32_ONE, c)
    mid = fma(s, pcu_fp.FP32_HALF, ZERO)
    disc = fma(mid, mid, negate(det))
    dm = disc if (not pcu_fp.is_nan32(disc) and _greater_equal(disc, pcu_fp.FP32_DISC_FLOOR)) \
        else pcu_fp.FP32_DISC_FLOOR
    q = sqrt(dm)
    lam = fma(q, pcu_fp.FP32_ONE, mid)
    sl = sqrt(lam)
    rad = fma(sl, pcu_fp.FP32_THREE, ZERO)

    r.update(xc=xc, yc=yc, w=w, rw=rw, px=px, py=py, a=a, b=b, c=c, det=det, ka=ka, kb=kb, kc=kc,
             disc=disc, lam=lam, rad=rad)
    return r


def _positive(bits):
    return not pcu_fp.is_nan32(bits) and pcu_fp.value32(bits) > 0


def _floor_fp32(bits):
    kind, sign, mantissa, exponent = pcu_fp.decode32(bits)
    if kind == pcu_fp.ZERO:
        return 0
    return mantissa << exponent if exponent >= 0 else mantissa >> -exponent


def splat_fields(config, center, fields):
    r = project_registers(config, center, fields)
    px_fx = to_signed(pcu_fp.fp32_to_q16_8(r["px"]), 24)
    py_fx = to_signed(pcu_fp.fp32_to_q16_8(r["py"]), 24)
    valid = (_positive(r["w"]) and _positive(r["det"]) and pcu_fp.is_finite32(r["det"])
             and pcu_fp.is_finite32(r["rad"]) and pcu_fp.is_finite32(r["px"])
             and pcu_fp.is_finite32(r["py"])
             and not pcu_fp.fp32_q16_8_saturates(r["px"])
             and not pcu_fp.fp32_q16_8_saturates(r["py"]))
    box = None
    if valid:
        radius = min(_floor_fp32(r["rad"]) + 1, 32767) * 256
        tx0, tx1 = (px_fx - radius) >> 12, (px_fx + radius) >> 12
        ty0, ty1 = (py_fx - radius) >> 12, (py_fx + radius) >> 12
        valid = tx1 >= 0 and ty1 >= 0 and tx0 <= config.last_column and ty0 <= config.last_row
        box = (max(tx0, 0), max(ty0, 0), min(tx1, config.last_column), min(ty1, config.last_row))
    if valid:
        conic = [pcu_fp.fp32_to_fp16_conic(r[name]) for name in ("ka", "kb", "kc")]
        valid = all(value & 0x7C00 != 0x7C00 for value in conic)
    if not valid:
        box = (0xFF, 0xFF, 0x00, 0x00)
        conic = [0, 0, 0]
    return {
        "valid": valid, "box": box, "px": px_fx, "py": py_fx, "depth": r["w"], "conic": conic,
        "opacity": fields[9], "registers": r,
    }


def project(config, tag, index, center, fields):
    splat = splat_fields(config, center, fields)
    x0, y0, x1, y1 = splat["box"]
    conic_a, conic_b, conic_c = splat["conic"]
    word = (index | (tag << 9) | (x0 << 16) | (y0 << 24) | (x1 << 32) | (y1 << 40)
            | ((splat["px"] & 0xFFFFFF) << 48) | ((splat["py"] & 0xFFFFFF) << 72)
            | (splat["depth"] << 96) | (conic_a << 128) | (conic_b << 144) | (conic_c << 160)
            | (splat["opacity"] << 176))
    return word


def unpack_splat(word):
    return {
        "index": word & 0x1FF, "tag": (word >> 9) & 0x7F,
        "box": tuple((word >> shift) & 0xFF for shift in (16, 24, 32, 40)),
        "px": to_signed(word >> 48, 24), "py": to_signed(word >> 72, 24),
        "depth": (word >> 96) & 0xFFFFFFFF,
        "conic": tuple((word >> shift) & 0xFFFF for shift in (128, 144, 160)),
        "opacity": (word >> 176) & 0xFFFF,
    }


# traversal

class ChunkResult:
    def __init__(self, tag):
        self.tag = tag
        self.splats = []
        self.tested = 0
        self.culled = 0
        self.emitted = 0
        self.abort = False
        self.fill_abort = False
        self.peak_stack = 0

    def meta_tag(self):
        return self.tag | (self.abort << 31) | (self.fill_abort << 30)


def run_chunk(filled, config):
    # An illegal node, a descend at the last level, or more tests than the chunk has nodes marks
    # the chunk aborted. Aborted chunks give their legal completion, an upper bound for the
    # hardware, with every count capped at the node count where visits overran it.
    result = ChunkResult(filled.tag)
    if filled.fill_abort:
        result.abort = True
        result.fill_abort = True
        return result

    nodes = [Node.decode(word) for word in filled.node_words]
    node_count = filled.node_count

    # visits per node and level, in index order, since every child lies after its parent
    visits = {(0, 0): 1}
    emitted_ranges = []
    for index, node in enumerate(nodes):
        for level in range(MAX_LEVEL + 1):
            count = visits.get((index, level), 0)
            if count == 0:
                continue
            result.tested += count
            if not legal_node(node, index, node_count, filled.gaussian_count):
                result.abort = True
                result.culled += count
                continue
            decision = node_decision(node, config)
            if decision == DESCEND and level == MAX_LEVEL:
                result.abort = True
                result.culled += count
            elif decision == CULL:
                result.culled += count
            elif decision == EMIT:
                result.emitted += count
                if node.gaussian_count:
                    emitted_ranges.append((node.center, node.first_gaussian, node.gaussian_count, count))
            else:
                for child in range(node.first_child, node.first_child + node.child_count):
                    visits[(child, level + 1)] = visits.get((child, level + 1), 0) + count

    # node visit bound
    if result.tested > node_count:
        result.abort = True
        result.tested = min(result.tested, node_count)
        result.culled = min(result.culled, node_count)
        result.emitted = min(result.emitted, node_count)
    else:
        result.peak_stack = peak_stack_use(nodes, node_count, filled.gaussian_count, config)

    for center, first, count, times in emitted_ranges:
        for g in range(first, first + count):
            fields = decode_gaussian(filled.gaussian_words[g])
            splat = project(config, filled.tag, g, center, fields)
            result.splats.extend([splat] * min(times, node_count))
    result.splats.sort(key=lambda word: (word & 0x1FF, word))
    return result


def peak_stack_use(nodes, node_count, gaussian_count, config):
    # strict depth-first order, for information only
    stack = [(0, 1, 0)]
    peak = 1
    while stack:
        first, count, level = stack.pop()
        if count > 1:
            stack.append((first + 1, count - 1, level))
        node = nodes[first]
        if not legal_node(node, first, node_count, gaussian_count):
            continue
        if node_decision(node, config) == DESCEND and level < MAX_LEVEL:
            stack.append((node.first_child, node.child_count, level + 1))
            peak = max(peak, len(stack))
    return peak


def run_stream(beats, configs):
    results = []
    for number, filled in enumerate(split_stream(beats)):
        config = [entry for start, entry in configs if start <= number][-1]
        results.append(run_chunk(filled, config))
    return results
