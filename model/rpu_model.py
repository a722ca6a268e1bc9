import math

# TIMELINE
SCHEDULE_CYCLES = 6
LATENCY_CYCLES = 61
BEAT_CYCLES = (59, 60, 61)

# OPERAND AND FIELD WIDTHS
A_WIDTH = 24
B_WIDTH = 17
POINT_WIDTH = 24
JACOBIAN_WIDTH = 32
MANTISSA_WIDTH = 16
Z_CLAMP = 256
EXPONENT_BIAS = 25

# PRODUCT SHIFTS BY TABLE ROW
SHIFTS = {
    "bearing": 11,       # x_a, y_a x R_a
    "translation": 10,   # t x rho
    "rotate": 14,        # d x R_t
    "newton_e": 16,      # m x r0
    "newton_r": 22,      # w x r0
    "project": 23,       # X', Y' x r
    "normal": 7,         # u, v x R_t[i][2]
    "scale": 22,         # N x r
    "jacobian_t": 7,     # N' x rho
    "jacobian_r": 11,    # h_w x N'
    "jacobian_p": 9,     # R_a x N'
    "jacobian_dt": 9,    # dt x N'
}

# PACKET TYPES
TYPE_POSE = 1
TYPE_LANDMARK = 2
TYPE_OBSERVATION = 3

POSE_COUNT = 128
LANDMARK_COUNT = 512
OBSERVATION_DEPTH = 256


# ROUNDING AND SATURATION

def rnd(P, s):
    if s == 0:
        return P
    return (P + (1 << (s - 1)) - (1 if P < 0 else 0)) >> s


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(x, low), high)


def fits(x, w):
    return -(1 << (w - 1)) <= x < (1 << (w - 1))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


class SaturationLog:
    """Names every saturation that changed a value in one record."""

    def __init__(self):
        self.events = []

    def __bool__(self):
        return bool(self.events)

    def fit(self, name, x, w):
        y = sat(x, w)
        if y != x:
            self.events.append(name)
        return y

    def product(self, name, a, b, s, w):
        # Operands must already lie in the multiplier's A and B widths.
        if not fits(a, A_WIDTH) or not fits(b, B_WIDTH):
            raise ValueError(f"{name}: operand outside A or B width ({a}, {b})")
        return self.fit(name, rnd(a * b, s), w)


# SEED TABLE
# T[k] = floor(2^15 / (0.5 + (2k + 1) / 256) + 0.5), kept in integers.
SEED_TABLE = tuple((2 ** 24 + 129 + 2 * k) // (2 * (129 + 2 * k)) for k in range(64))


# LEVELS 1 AND 2

def point_terms(R_a, t_a, t_t, x_a, y_a, rho, log, shifts=SHIFTS):
    h_w = []
    d = []
    for i in range(3):
        s = (log.product(f"h_w{i}.x", x_a, R_a[i][0], shifts["bearing"], POINT_WIDTH)
             + log.product(f"h_w{i}.y", y_a, R_a[i][1], shifts["bearing"], POINT_WIDTH)
             + (R_a[i][2] << 2)
             + log.product(f"h_w{i}.t", t_a[i], rho, shifts["translation"], POINT_WIDTH))
        target = log.product(f"d{i}.t", t_t[i], rho, shifts["translation"], POINT_WIDTH)
        h_w.append(log.fit(f"h_w{i}", s, POINT_WIDTH))
        d.append(log.fit(f"d{i}", s - target, POINT_WIDTH))
    return h_w, d


def rotate_to_target(d, R_t, log, shifts=SHIFTS):
    h = []
    for j, name in enumerate("XYZ"):
        total = sum(log.product(f"{name}.{i}", d[i], R_t[i][j], shifts["rotate"], POINT_WIDTH)
                    for i in range(3))
        h.append(log.fit(name, total, POINT_WIDTH))
    return h


# LEVELS 3 AND 4

def reciprocal(Z, log, shifts=SHIFTS):
    depth = Z < Z_CLAMP
    Z_clamped = Z_CLAMP if depth else Z
    lz = 22 - (Z_clamped.bit_length() - 1)
    m = Z_clamped << lz
    r0 = SEED_TABLE[(m >> 16) & 63]
    e = log.product("e", m, r0, shifts["newton_e"], 24)
    w = (1 << 23) - e
    r = log.product("r", w, r0, shifts["newton_r"], 17)
    return {"depth": depth, "Z_clamped": Z_clamped, "lz": lz, "m": m, "r0": r0,
            "e": e, "w": w, "r": r}


# LEVEL 5

def scale_by_exponent(value, lz, name, log):
    if lz >= 2:
        return log.fit(name, value << (lz - 2), 24)
    return log.fit(name, rnd(value, 2 - lz), 24)


def project(X, Y, lz, r, log, shifts=SHIFTS):
    X_scaled = scale_by_exponent(X, lz, "X'", log)
    Y_scaled = scale_by_exponent(Y, lz, "Y'", log)
    u = log.product("u", X_scaled, r, shifts["project"], 16)
    v = log.product("v", Y_scaled, r, shifts["project"], 16)
    return X_scaled, Y_scaled, u, v


# LEVELS 6 AND 7

def normal_rows(u, v, R_t, log, shifts=SHIFTS):
    N = [[0] * 3, [0] * 3]
    for i in range(3):
        pu = log.product(f"N0{i}.u", u, R_t[i][2], shifts["normal"], 24)
        pv = log.product(f"N1{i}.v", v, R_t[i][2], shifts["normal"], 24)
        N[0][i] = log.fit(f"N0{i}", (R_t[i][0] << 6) - pu, 24)
        N[1][i] = log.fit(f"N1{i}", (R_t[i][1] << 6) - pv, 24)
    return N


def scale_rows(N, r, log, shifts=SHIFTS):
    return [[log.product(f"N'{k}{i}", N[k][i], r, shifts["scale"], 17) for i in range(3)]
            for k in range(2)]


# LEVEL 8

def jacobians(Np, rho, h_w, R_a, dt, log, shifts=SHIFTS):
    def p(name, a, b, key):
        return log.product(name, a, b, shifts[key], JACOBIAN_WIDTH)

    J_t = [[0] * 3, [0] * 3]
    J_r = [[0] * 3, [0] * 3]
    J_p = [[0] * 3, [0] * 3]
    for k in range(2):
        n = Np[k]
        for i in range(3):
            # |rho N'| stays below 2^25 in Q13.18, so the negation never overflows.
            J_t[k][i] = -p(f"J_t{k}{i}", n[i], rho, "jacobian_t")
        J_r[k][0] = log.fit(f"J_r{k}0", p(f"J_r{k}0.a", h_w[2], n[1], "jacobian_r")
                            - p(f"J_r{k}0.b", h_w[1], n[2], "jacobian_r"), JACOBIAN_WIDTH)
        J_r[k][1] = log.fit(f"J_r{k}1", p(f"J_r{k}1.a", h_w[0], n[2], "jacobian_r")
                            - p(f"J_r{k}1.b", h_w[2], n[0], "jacobian_r"), JACOBIAN_WIDTH)
        J_r[k][2] = log.fit(f"J_r{k}2", p(f"J_r{k}2.a", h_w[1], n[0], "jacobian_r")
                            - p(f"J_r{k}2.b", h_w[0], n[1], "jacobian_r"), JACOBIAN_WIDTH)
        for j in range(2):
            total = sum(p(f"J_p{k}{j}.{i}", R_a[i][j], n[i], "jacobian_p") for i in range(3))
            J_p[k][j] = log.fit(f"J_p{k}{j}", total, JACOBIAN_WIDTH)
        total = sum(p(f"J_p{k}2.{i}", dt[i], n[i], "jacobian_dt") for i in range(3))
        J_p[k][2] = log.fit(f"J_p{k}2", total, JACOBIAN_WIDTH)
    return J_t, J_r, J_p


# BLOCK EXPONENT

def jacobian_entries(J_t, J_r, J_p):
    return J_t[0] + J_r[0] + J_t[1] + J_r[1] + J_p[0] + J_p[1]


def block_exponent(entries, lz, log):
    for sh in range(17):
        bound = 1 << (15 + sh)
        if all(-bound <= J < bound for J in entries):
            break
    # A half-LSB carry past 32,767 is clamped without setting the flag
    mantissas = [sat(rnd(J, sh), MANTISSA_WIDTH) for J in entries]
    return sh, sh + lz, mantissas


# TABLE WORDS

def pose_word(R, t):
    word = 0
    for index, value in enumerate(R[0] + R[1] + R[2]):
        word |= to_unsigned(value, 16) << (16 * index)
    for index, value in enumerate(t):
        word |= to_unsigned(value, 24) << (144 + 24 * index)
    return word


def unpack_pose(word):
    R = [[to_signed(word >> (16 * (3 * i + j)), 16) for j in range(3)] for i in range(3)]
    t = [to_signed(word >> (144 + 24 * i), 24) for i in range(3)]
    return R, t


def landmark_entry(x_a, y_a, rho, anchor):
    return (to_unsigned(x_a, 16) | to_unsigned(y_a, 16) << 16 | to_unsigned(rho, 16) << 32
            | (anchor & 0x7F) << 48)


def unpack_landmark(entry):
    return (to_signed(entry, 16), to_signed(entry >> 16, 16),
            to_unsigned(entry >> 32, 16), to_unsigned(entry >> 48, 7))


def observation_entry(landmark, target, x_m, y_m):
    return ((landmark & 0x1FF) | (target & 0x7F) << 9 | to_unsigned(x_m, 16) << 16
            | to_unsigned(y_m, 16) << 32)


def unpack_observation(entry):
    return (to_unsigned(entry, 9), to_unsigned(entry >> 9, 7),
            to_signed(entry >> 16, 16), to_signed(entry >> 32, 16))


# OUTPUT RECORD

RECORD_FIELDS = ("res_x", "res_y",
                 "J_t00", "J_t01", "J_t02", "J_r00", "J_r01", "J_r02",
                 "J_t10", "J_t11", "J_t12", "J_r10", "J_r11", "J_r12",
                 "J_p00", "J_p01", "J_p02", "J_p10", "J_p11", "J_p12")

# (name, lowest bit of the 384-bit record, width)
RECORD_TAIL = (("E", 320, 5), ("saturation", 325, 1), ("depth", 326, 1), ("buffer", 327, 1),
               ("index", 328, 8), ("landmark", 336, 9), ("target", 345, 7), ("anchor", 352, 7))

BEAT_MASK = (1 << 128) - 1


def pack_record(fields):
    value = 0
    for position, name in enumerate(RECORD_FIELDS):
        value |= to_unsigned(fields[name], 16) << (16 * position)
    for name, low, width in RECORD_TAIL:
        field = int(fields[name])
        if not 0 <= field < (1 << width):
            raise ValueError(f"{name} = {field} does not fit {width} bits")
        value |= field << low
    return [(value >> (128 * beat)) & BEAT_MASK for beat in range(3)]


def unpack_record(beats):
    value = beats[0] | beats[1] << 128 | beats[2] << 256
    fields = {name: to_signed(value >> (16 * position), 16)
              for position, name in enumerate(RECORD_FIELDS)}
    for name, low, width in RECORD_TAIL:
        fields[name] = (value >> low) & ((1 << width) - 1)
    fields["spare"] = value >> 359
    return fields


def decode_record(beats):
    fields = unpack_record(beats)
    scale = 2.0 ** (fields["E"] - EXPONENT_BIAS)
    decoded = dict(fields)
    decoded["res_x"] = fields["res_x"] / 2 ** 13
    decoded["res_y"] = fields["res_y"] / 2 ** 13
    for block in ("J_t", "J_r", "J_p"):
        decoded[block] = [[fields[f"{block}{k}{i}"] * scale for i in range(3)] for k in range(2)]
    return decoded


# RECORD

def record(pose_table, landmark_table, obs_entry, obs_index, buffer, shifts=SHIFTS):
    """Bit-exact result of one observation, with every intermediate."""
    log = SaturationLog()
    landmark_id, target_id, x_m, y_m = unpack_observation(obs_entry)
    x_a, y_a, rho, anchor_id = unpack_landmark(landmark_table[landmark_id])
    R_a, t_a = unpack_pose(pose_table[anchor_id])
    R_t, t_t = unpack_pose(pose_table[target_id])

    h_w, d = point_terms(R_a, t_a, t_t, x_a, y_a, rho, log, shifts)
    X, Y, Z = rotate_to_target(d, R_t, log, shifts)
    recip = reciprocal(Z, log, shifts)
    lz = recip["lz"]
    r = recip["r"]
    X_scaled, Y_scaled, u, v = project(X, Y, lz, r, log, shifts)
    res_x = log.fit("res_x", x_m - u, 16)
    res_y = log.fit("res_y", y_m - v, 16)
    N = normal_rows(u, v, R_t, log, shifts)
    Np = scale_rows(N, r, log, shifts)
    dt = [log.fit(f"dt{i}", t_a[i] - t_t[i], 24) for i in range(3)]
    J_t, J_r, J_p = jacobians(Np, rho, h_w, R_a, dt, log, shifts)
    entries = jacobian_entries(J_t, J_r, J_p)
    sh, E, mantissas = block_exponent(entries, lz, log)

    fields = dict(zip(RECORD_FIELDS, [res_x, res_y] + mantissas))
    fields.update(E=E, saturation=int(bool(log)), depth=int(recip["depth"]), buffer=buffer,
                  index=obs_index, landmark=landmark_id, target=target_id, anchor=anchor_id)

    result = {
        "landmark": landmark_id, "target": target_id, "anchor": anchor_id,
        "buffer": buffer, "index": obs_index,
        "x_a": x_a, "y_a": y_a, "rho": rho, "x_m": x_m, "y_m": y_m,
        "R_a": R_a, "t_a": t_a, "R_t": R_t, "t_t": t_t,
        "h_w": h_w, "d": d, "X": X, "Y": Y, "Z": Z,
        "X'": X_scaled, "Y'": Y_scaled, "u": u, "v": v,
        "res_x": res_x, "res_y": res_y,
        "N": N, "N'": Np, "dt": dt,
        "J_t": J_t, "J_r": J_r, "J_p": J_p,
        "sh": sh, "E": E, "entries": entries, "mantissas": mantissas,
        "saturation": bool(log), "saturated_at": list(log.events),
        "depth": recip["depth"],
        "conflict": (anchor_id & 1) == (target_id & 1) and anchor_id != target_id,
        "fields": fields,
        "beats": pack_record(fields),
    }
    result.update(recip)
    return result


def counters(records):
    return {
        "records": len(records),
        "conflicts": sum(1 for item in records if item["conflict"]),
        "saturated": sum(1 for item in records if item["saturation"]),
        "depth": sum(1 for item in records if item["depth"]),
    }


# INPUT PACKETS

def header_beat(packet_type, first, count):
    return (packet_type & 0xF) | (first & 0x3FF) << 8 | (count & 0x3FF) << 32


def _with_tlast(beats):
    return [(beat, int(index == len(beats) - 1)) for index, beat in enumerate(beats)]


def _check_range(first, count, size):
    if count < 1 or first < 0 or first + count > size:
        raise ValueError(f"entries {first}..{first + count - 1} outside 0..{size - 1}")


def _entry_beats(entries):
    beats = []
    for index in range(0, len(entries), 2):
        beat = entries[index]
        if index + 1 < len(entries):
            beat |= entries[index + 1] << 64
        beats.append(beat)
    return beats


def pose_packet(first_id, words):
    _check_range(first_id, len(words), POSE_COUNT)
    beats = [header_beat(TYPE_POSE, first_id, len(words))]
    for word in words:
        beats.append(word & BEAT_MASK)
        beats.append((word >> 128) & ((1 << 88) - 1))
    return _with_tlast(beats)


def landmark_packet(first_id, entries):
    _check_range(first_id, len(entries), LANDMARK_COUNT)
    return _with_tlast([header_beat(TYPE_LANDMARK, first_id, len(entries))]
                       + _entry_beats(entries))


def observation_packet(buffer, entries):
    _check_range(0, len(entries), OBSERVATION_DEPTH)
    return _with_tlast([header_beat(TYPE_OBSERVATION, buffer & 1, len(entries))]
                       + _entry_beats(entries))


def parse_packet(beats):
    """Inverse of the packet builders: (type, first or buffer, list of words or entries)."""
    header = beats[0][0]
    packet_type = header & 0xF
    first = (header >> 8) & 0x3FF
    count = (header >> 32) & 0x3FF
    payload = [beat for beat, _ in beats[1:]]
    if packet_type == TYPE_POSE:
        items = [payload[2 * n] | (payload[2 * n + 1] & ((1 << 88) - 1)) << 128
                 for n in range(min(count, len(payload) // 2))]
    else:
        items = []
        for beat in payload:
            items += [beat & ((1 << 64) - 1), beat >> 64]
        items = items[:count]
    return packet_type, first, items


# ENCODERS FROM REAL VALUES

def to_fixed(value, fraction_bits, width, signed=True):
    scaled = math.floor(value * (1 << fraction_bits) + 0.5)
    if signed:
        return sat(scaled, width)
    return min(max(scaled, 0), (1 << width) - 1)


def encode_pose(R, t):
    R_fixed = [[to_fixed(R[i][j], 14, 16) for j in range(3)] for i in range(3)]
    t_fixed = [to_fixed(t[i], 14, 24) for i in range(3)]
    return pose_word(R_fixed, t_fixed)


def encode_landmark(x_a, y_a, rho, anchor):
    return landmark_entry(to_fixed(x_a, 13, 16), to_fixed(y_a, 13, 16),
                          to_fixed(rho, 12, 16, signed=False), anchor)


def encode_observation(landmark, target, x_m, y_m):
    return observation_entry(landmark, target, to_fixed(x_m, 13, 16), to_fixed(y_m, 13, 16))


def pose_to_float(word):
    R, t = unpack_pose(word)
    return [[value / 2 ** 14 for value in row] for row in R], [value / 2 ** 14 for value in t]


def landmark_to_float(entry):
    x_a, y_a, rho, anchor = unpack_landmark(entry)
    return x_a / 2 ** 13, y_a / 2 ** 13, rho / 2 ** 12, anchor


def observation_to_float(entry):
    landmark, target, x_m, y_m = unpack_observation(entry)
    return landmark, target, x_m / 2 ** 13, y_m / 2 ** 13


# FLOAT GEOMETRY

def mat_vec(M, x):
    return [sum(M[i][j] * x[j] for j in range(3)) for i in range(3)]


def mat_mul(A, B):
    return [[sum(A[i][k] * B[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def transpose(M):
    return [[M[j][i] for j in range(3)] for i in range(3)]


def axis_angle(axis, angle):
    norm = math.sqrt(sum(a * a for a in axis))
    x, y, z = (a / norm for a in axis)
    c = math.cos(angle)
    s = math.sin(angle)
    C = 1 - c
    return [[c + x * x * C, x * y * C - z * s, x * z * C + y * s],
            [y * x * C + z * s, c + y * y * C, y * z * C - x * s],
            [z * x * C - y * s, z * y * C + x * s, c + z * z * C]]


def random_axis(rng):
    while True:
        axis = [rng.gauss(0.0, 1.0) for _ in range(3)]
        if sum(a * a for a in axis) > 1e-6:
            return axis


def random_rotation(rng, max_angle=math.pi):
    return axis_angle(random_axis(rng), rng.uniform(0.0, max_angle))


def random_translation(rng, extent):
    return [rng.uniform(-extent, extent) for _ in range(3)]


def camera_point(pose, world):
    R, t = pose
    return mat_vec(transpose(R), [world[i] - t[i] for i in range(3)])


def landmark_world(pose, x_a, y_a, rho):
    R, t = pose
    anchor = mat_vec(R, [x_a / rho, y_a / rho, 1.0 / rho])
    return [anchor[i] + t[i] for i in range(3)]


# SCENES

def _scene_tables(poses, landmarks, observations):
    pose_table = {pose_id: encode_pose(*pose) for pose_id, pose in poses.items()}
    landmark_table = {landmark_id: encode_landmark(*entry) for landmark_id, entry in landmarks.items()}
    obs_entries = [encode_observation(*entry) for entry in observations]
    return {"poses": poses, "landmarks": landmarks, "observations": observations,
            "pose_table": pose_table, "landmark_table": landmark_table,
            "obs_entries": obs_entries}


def _visible(pose, world, min_depth, max_bearing):
    p = camera_point(pose, world)
    return p[2] > min_depth and abs(p[0] / p[2]) < max_bearing and abs(p[1] / p[2]) < max_bearing


def make_scene(rng, pose_count=8, landmark_count=32, observation_count=64,
               pose_ids=None, landmark_ids=None, extent=10.0, spread=1.5, max_turn=0.35,
               min_depth=0.5, max_depth=20.0, noise=1e-3, attempts=20):
    """Keyframes near one viewpoint, landmarks in front of their anchors, visible observations."""
    if pose_ids is None:
        pose_ids = rng.sample(range(POSE_COUNT), pose_count)
    if landmark_ids is None:
        landmark_ids = rng.sample(range(LANDMARK_COUNT), landmark_count)

    base = random_rotation(rng)
    centre = random_translation(rng, extent)
    poses = {}
    for pose_id in pose_ids:
        R = mat_mul(random_rotation(rng, max_turn), base)
        t = [centre[i] + rng.uniform(-spread, spread) for i in range(3)]
        poses[pose_id] = (R, t)

    landmarks = {}
    for landmark_id in landmark_ids:
        depth = math.exp(rng.uniform(math.log(min_depth), math.log(max_depth)))
        landmarks[landmark_id] = (rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0), 1.0 / depth,
                                  rng.choice(pose_ids))

    observations = []
    for _ in range(observation_count):
        landmark_id = rng.choice(landmark_ids)
        x_a, y_a, rho, anchor = landmarks[landmark_id]
        world = landmark_world(poses[anchor], x_a, y_a, rho)
        target = anchor
        for _ in range(attempts):
            candidate = rng.choice(pose_ids)
            if _visible(poses[candidate], world, 0.2, 1.5):
                target = candidate
                break
        p = camera_point(poses[target], world)
        observations.append((landmark_id, target, p[0] / p[2] + rng.gauss(0.0, noise),
                             p[1] / p[2] + rng.gauss(0.0, noise)))
    return _scene_tables(poses, landmarks, observations)


SPECIAL_KINDS = ("same_pose", "near", "behind", "wide", "far")


def clip(value, limit=3.99):
    return min(max(value, -limit), limit)


def special_scene(rng, kind, observation_count=4):
    """Two poses and one landmark per observation, each built for one corner case.

    same_pose: target is the anchor. near, behind: the point 1 mm in front of or 0.5 m
    behind the target camera. wide: the point at u of about 6. far: poses 300 m from
    the origin and a landmark at 0.6 m, so rho t saturates.
    """
    if kind not in SPECIAL_KINDS:
        raise ValueError(kind)
    pose_ids = rng.sample(range(POSE_COUNT), 2 * observation_count)
    landmark_ids = rng.sample(range(LANDMARK_COUNT), observation_count)
    poses = {}
    landmarks = {}
    observations = []
    for n, landmark_id in enumerate(landmark_ids):
        anchor_id, target_id = pose_ids[2 * n], pose_ids[2 * n + 1]
        extent = 300.0 if kind == "far" else 5.0
        anchor = (random_rotation(rng), [rng.choice((-1, 1)) * extent + rng.uniform(-1, 1)
                                         for _ in range(3)])
        depth = 0.6 if kind == "far" else rng.uniform(2.0, 10.0)
        x_a, y_a = rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)
        world = landmark_world(anchor, x_a, y_a, 1.0 / depth)
        R_t = mat_mul(random_rotation(rng, 0.3), anchor[0])
        axis = [R_t[i][2] for i in range(3)]
        if kind == "same_pose":
            target_id = anchor_id
            target = anchor
        elif kind in ("near", "behind"):
            # Put the target camera on its own optical axis through the point.
            ahead = 0.001 if kind == "near" else -0.5
            target = (R_t, [world[i] - ahead * axis[i] for i in range(3)])
        elif kind == "wide":
            side = [R_t[i][0] for i in range(3)]
            target = (R_t, [world[i] - axis[i] - 6.0 * side[i] for i in range(3)])
        else:
            target = (R_t, [anchor[1][i] + rng.uniform(-0.1, 0.1) for i in range(3)])
        poses[anchor_id] = anchor
        poses[target_id] = target
        landmarks[landmark_id] = (x_a, y_a, 1.0 / depth, anchor_id)
        p = camera_point(target, world)
        z = p[2] if abs(p[2]) > 1e-9 else 1e-9
        observations.append((landmark_id, target_id, clip(p[0] / z), clip(p[1] / z)))
    return _scene_tables(poses, landmarks, observations)


# SUSTAINED TIMELINE

def record_timeline(first_tlast_cycle, batch_sizes, runnable_cycles=None):
    """Issue and last-beat cycles of every record, without back-pressure.

    The first batch becomes runnable in the cycle after the tlast handshake of its
    observation packet (its start came first). runnable_cycles can give that cycle for
    each batch; None means runnable before the previous batch issues its last record.
    """
    timeline = []
    previous = None
    for batch, size in enumerate(batch_sizes):
        runnable = None
        if runnable_cycles is not None:
            runnable = runnable_cycles[batch]
        if batch == 0 and runnable is None:
            runnable = first_tlast_cycle + 1
        for index in range(size):
            if previous is None:
                issue = runnable + 1
            else:
                issue = previous + SCHEDULE_CYCLES
                if index == 0 and runnable is not None and runnable + 1 > issue:
                    earliest = runnable + 1
                    if earliest <= previous + LATENCY_CYCLES:
                        # Still in flight, so the phase counter keeps its phase.
                        issue += -(-(earliest - issue) // SCHEDULE_CYCLES) * SCHEDULE_CYCLES
                    else:
                        issue = earliest
            timeline.append({"batch": batch, "index": index, "issue": issue,
                             "beats": tuple(issue + offset for offset in BEAT_CYCLES),
                             "last_beat": issue + LATENCY_CYCLES})
            previous = issue
    return timeline
