import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rpu_model as rpu

SCENE_COUNT = 300
OBSERVATIONS_PER_SCENE = 8
SEED = 7151
STEP = 1e-6

# Bounds on the fixed-point error against double precision. The Jacobian bound
# is relative to the block's largest entry in a normal scene: the reciprocal
# leaves up to 6.8e-5, u brings half an LSB of Q2.13 into N, and N' keeps 13
# fraction bits against h_w and dt of a few units.
BLOCK_ERROR_LIMIT = 4e-4
FORMULA_FD_LIMIT = 1e-6
LSB = 2.0 ** -13


def residual_bound_lsb(u, v, Z):
    # X, Y and Z each carry at most 7.6e-5 from the seven roundings of levels 1
    # and 2, and u = X / Z divides that by Z. The reciprocal, X' and u add 1.5 LSB.
    return 1.5 + 7.6e-5 * (1.0 + max(abs(u), abs(v))) / abs(Z) / LSB


FIGURES = {}


# FLOAT REFERENCE

def cross_matrix(x):
    return [[0.0, -x[2], x[1]], [x[2], 0.0, -x[0]], [-x[1], x[0], 0.0]]


def times(A, B):
    return [[sum(A[k][m] * B[m][j] for m in range(len(B))) for j in range(len(B[0]))]
            for k in range(len(A))]


def float_inputs(item):
    R_a = [[value / 2 ** 14 for value in row] for row in item["R_a"]]
    R_t = [[value / 2 ** 14 for value in row] for row in item["R_t"]]
    t_a = [value / 2 ** 14 for value in item["t_a"]]
    t_t = [value / 2 ** 14 for value in item["t_t"]]
    return (R_a, t_a, R_t, t_t, item["x_a"] / 2 ** 13, item["y_a"] / 2 ** 13,
            item["rho"] / 2 ** 12, item["x_m"] / 2 ** 13, item["y_m"] / 2 ** 13)


def float_formulas(R_a, t_a, R_t, t_t, x_a, y_a, rho):
    g = rpu.mat_vec(R_a, [x_a, y_a, 1.0])
    h_w = [g[i] + rho * t_a[i] for i in range(3)]
    d = [h_w[i] - rho * t_t[i] for i in range(3)]
    X, Y, Z = rpu.mat_vec(rpu.transpose(R_t), d)
    u = X / Z
    v = Y / Z
    N = times([[1.0, 0.0, -u], [0.0, 1.0, -v]], rpu.transpose(R_t))
    Np = [[value / Z for value in row] for row in N]
    J_t = [[-rho * value for value in row] for row in Np]
    J_r = times(Np, cross_matrix(h_w))
    dt = [t_a[i] - t_t[i] for i in range(3)]
    J_p = times(Np, [[R_a[i][0], R_a[i][1], dt[i]] for i in range(3)])
    return u, v, Z, J_t, J_r, J_p


def projection(R_a, t_a, R_t, t_t, x_a, y_a, rho):
    world = rpu.landmark_world((R_a, t_a), x_a, y_a, rho)
    p = rpu.camera_point((R_t, t_t), world)
    return p[0] / p[2], p[1] / p[2]


def perturbed(R, t, component, step):
    # World-frame perturbation exp(xi) T with xi = (translation, rotation).
    if component < 3:
        return R, [t[i] + (step if i == component else 0.0) for i in range(3)]
    axis = [1.0 if i == component - 3 else 0.0 for i in range(3)]
    turn = rpu.axis_angle(axis, step)
    return rpu.mat_mul(turn, R), rpu.mat_vec(turn, t)


def finite_differences(R_a, t_a, R_t, t_t, x_a, y_a, rho):
    def central(plus, minus):
        up = projection(*plus)
        down = projection(*minus)
        return [(up[k] - down[k]) / (2 * STEP) for k in range(2)]

    target = []
    anchor = []
    for component in range(6):
        target.append(central((R_a, t_a) + perturbed(R_t, t_t, component, STEP) + (x_a, y_a, rho),
                              (R_a, t_a) + perturbed(R_t, t_t, component, -STEP) + (x_a, y_a, rho)))
        anchor.append(central(perturbed(R_a, t_a, component, STEP) + (R_t, t_t, x_a, y_a, rho),
                              perturbed(R_a, t_a, component, -STEP) + (R_t, t_t, x_a, y_a, rho)))
    point = []
    for component in range(3):
        plus = [x_a, y_a, rho]
        minus = [x_a, y_a, rho]
        plus[component] += STEP
        minus[component] -= STEP
        point.append(central((R_a, t_a, R_t, t_t, *plus), (R_a, t_a, R_t, t_t, *minus)))

    def rows(columns):
        return [[columns[c][k] for c in range(len(columns))] for k in range(2)]

    target_rows = rows(target)
    return ([row[:3] for row in target_rows], [row[3:] for row in target_rows],
            rows(point), rows(anchor))


def flat(J_t, J_r, J_p):
    return rpu.jacobian_entries(J_t, J_r, J_p)


def block_error(test, reference):
    scale = max(abs(value) for value in reference)
    return max(abs(a - b) for a, b in zip(test, reference)) / scale


# RANDOM SCENES

def scene_records(seed, shifts=rpu.SHIFTS):
    rng = random.Random(seed)
    for number in range(SCENE_COUNT):
        scene = rpu.make_scene(rng, pose_count=6, landmark_count=OBSERVATIONS_PER_SCENE,
                               observation_count=OBSERVATIONS_PER_SCENE)
        for index, entry in enumerate(scene["obs_entries"]):
            yield rpu.record(scene["pose_table"], scene["landmark_table"], entry, index,
                             number & 1, shifts)


def compare_with_float(seed=None, shifts=rpu.SHIFTS):
    if seed is None:
        seed = SEED
    worst = {"residual_lsb": 0.0, "residual_of_bound": 0.0, "block_formula": 0.0, "block_fd": 0.0, "entry_formula": 0.0,
             "formula_fd": 0.0, "anchor_fd": 0.0, "flagged": 0, "mantissa_carry": 0, "records": 0,
             "residual_lsb_at_z": None, "min_z": math.inf}
    for item in scene_records(seed, shifts):
        worst["records"] += 1
        if item["depth"] or item["saturation"]:
            worst["flagged"] += 1
        if any(rpu.rnd(J, item["sh"]) > 32767 for J in item["entries"]):
            worst["mantissa_carry"] += 1
        R_a, t_a, R_t, t_t, x_a, y_a, rho, x_m, y_m = float_inputs(item)
        u, v, Z, J_t, J_r, J_p = float_formulas(R_a, t_a, R_t, t_t, x_a, y_a, rho)
        fd_t, fd_r, fd_p, fd_anchor = finite_differences(R_a, t_a, R_t, t_t, x_a, y_a, rho)
        worst["min_z"] = min(worst["min_z"], Z)

        decoded = rpu.decode_record(item["beats"])
        residual = max(abs(decoded["res_x"] - (x_m - u)), abs(decoded["res_y"] - (y_m - v))) * 2 ** 13
        if residual > worst["residual_lsb"]:
            worst["residual_lsb"] = residual
            worst["residual_lsb_at_z"] = Z
        worst["residual_of_bound"] = max(worst["residual_of_bound"],
                                         residual / residual_bound_lsb(u, v, Z))

        fixed = flat(decoded["J_t"], decoded["J_r"], decoded["J_p"])
        formula = flat(J_t, J_r, J_p)
        fd = flat(fd_t, fd_r, fd_p)
        anchor = [-value for value in fd_anchor[0][:3] + fd_anchor[0][3:]
                  + fd_anchor[1][:3] + fd_anchor[1][3:]]
        target = fd[:12]
        worst["block_formula"] = max(worst["block_formula"], block_error(fixed, formula))
        worst["block_fd"] = max(worst["block_fd"], block_error(fixed, fd))
        worst["formula_fd"] = max(worst["formula_fd"], block_error(formula, fd))
        worst["anchor_fd"] = max(worst["anchor_fd"], block_error(anchor, target))

        # Entries within 1/16 of the block's largest keep about 11 bits or more.
        scale = max(abs(value) for value in formula)
        for a, b in zip(fixed, formula):
            if abs(b) >= scale / 16:
                worst["entry_formula"] = max(worst["entry_formula"], abs(a - b) / abs(b))
    return worst


def within_limits(worst):
    return (worst["residual_of_bound"] <= 1.0
            and worst["block_formula"] <= BLOCK_ERROR_LIMIT
            and worst["block_fd"] <= BLOCK_ERROR_LIMIT)


def test_random_scenes_against_float():
    worst = compare_with_float()
    FIGURES["random scenes"] = worst
    assert worst["records"] == SCENE_COUNT * OBSERVATIONS_PER_SCENE
    assert worst["flagged"] == 0, "a normal scene saturated or set the depth flag"
    assert worst["formula_fd"] <= FORMULA_FD_LIMIT, worst
    assert worst["anchor_fd"] <= FORMULA_FD_LIMIT, worst
    assert within_limits(worst), worst


def approach_record(rng, ratio, anchor_depth=20.0):
    R_a = rpu.random_rotation(rng)
    t_a = rpu.random_translation(rng, 5.0)
    x_a, y_a = rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0)
    world = rpu.landmark_world((R_a, t_a), x_a, y_a, 1.0 / anchor_depth)
    R_t = rpu.mat_mul(rpu.random_rotation(rng, 0.3), R_a)
    depth = ratio * anchor_depth
    seen = [rng.uniform(-1.0, 1.0) * depth, rng.uniform(-1.0, 1.0) * depth, depth]
    offset = rpu.mat_vec(R_t, seen)
    pose_table = {1: rpu.encode_pose(R_a, t_a),
                  2: rpu.encode_pose(R_t, [world[i] - offset[i] for i in range(3)])}
    landmark_table = {0: rpu.encode_landmark(x_a, y_a, 1.0 / anchor_depth, 1)}
    return rpu.record(pose_table, landmark_table, rpu.encode_observation(0, 2, 0.0, 0.0), 0, 0)


def test_target_nearer_than_anchor():
    rng = random.Random(SEED + 5)
    figures = {}
    for ratio in (1.0, 0.1, 0.025):
        worst = 0.0
        block = 0.0
        for _ in range(100):
            item = approach_record(rng, ratio)
            assert not item["depth"] and not set(item["saturated_at"]) - {"mantissa"}
            R_a, t_a, R_t, t_t, x_a, y_a, rho, _, _ = float_inputs(item)
            u, v, Z, J_t, J_r, J_p = float_formulas(R_a, t_a, R_t, t_t, x_a, y_a, rho)
            decoded = rpu.decode_record(item["beats"])
            residual = max(abs(decoded["res_x"] + u), abs(decoded["res_y"] + v)) / LSB
            assert residual <= residual_bound_lsb(u, v, Z), (ratio, residual)
            worst = max(worst, residual)
            block = max(block, block_error(flat(decoded["J_t"], decoded["J_r"], decoded["J_p"]),
                                           flat(J_t, J_r, J_p)))
        figures[f"residual_lsb_{ratio}"] = worst
        figures[f"block_{ratio}"] = block
    FIGURES["target nearer than anchor"] = figures


def test_far_from_origin():
    rng = random.Random(SEED + 6)
    figures = {}
    for extent in (50.0, 200.0):
        saturated = 0
        for _ in range(50):
            scene = rpu.make_scene(rng, pose_count=6, landmark_count=8, observation_count=8,
                                   extent=extent)
            for index, entry in enumerate(scene["obs_entries"]):
                item = rpu.record(scene["pose_table"], scene["landmark_table"], entry, index, 0)
                saturated += any(name.startswith(("h_w", "d")) for name in item["saturated_at"])
        figures[f"extent_{extent:.0f}m"] = saturated
    FIGURES["records of 400 with rho t saturated"] = figures
    assert figures["extent_50m"] == 0 and figures["extent_200m"] > 0


def test_wrong_shift_is_caught():
    shifts = dict(rpu.SHIFTS)
    shifts["scale"] += 1
    worst = compare_with_float(shifts=shifts)
    FIGURES["wrong N' shift"] = worst
    assert not within_limits(worst), worst


# RECIPROCAL

def test_seed_table():
    assert len(rpu.SEED_TABLE) == 64
    assert min(rpu.SEED_TABLE) == 32897
    assert max(rpu.SEED_TABLE) == 65028
    for k, value in enumerate(rpu.SEED_TABLE):
        midpoint = Fraction(1, 2) + Fraction(2 * k + 1, 256)
        assert value == math.floor(Fraction(2 ** 15) / midpoint + Fraction(1, 2))


def test_reciprocal_every_mantissa():
    worst = 0.0
    largest = 0
    for m in range(1 << 22, 1 << 23):
        r0 = rpu.SEED_TABLE[(m >> 16) & 63]
        e = rpu.rnd(m * r0, 16)
        r = rpu.rnd(((1 << 23) - e) * r0, 22)
        worst = max(worst, abs(r * m / 2 ** 38 - 1))
        largest = max(largest, r)
    FIGURES["reciprocal"] = {"worst_relative": worst, "bits": -math.log2(worst), "largest_r": largest}
    assert largest < 1 << 16
    assert worst < 7e-5


def test_reciprocal_clamp_and_normalization():
    log = rpu.SaturationLog()
    for Z in (-5000, 0, 255):
        result = rpu.reciprocal(Z, log)
        assert result["depth"] and result["Z_clamped"] == 256 and result["lz"] == 14
    result = rpu.reciprocal(256, log)
    assert not result["depth"] and result["lz"] == 14
    result = rpu.reciprocal((1 << 23) - 1, log)
    assert result["lz"] == 0 and result["m"] == (1 << 23) - 1
    assert not log


# ROUNDING

def test_rounding_and_saturation():
    assert rpu.rnd(3, 1) == 2 and rpu.rnd(-3, 1) == -2
    assert rpu.rnd(5, 2) == 1 and rpu.rnd(6, 2) == 2 and rpu.rnd(-6, 2) == -2 and rpu.rnd(-5, 2) == -1
    assert rpu.rnd(-7, 0) == -7
    assert rpu.sat(40000, 16) == 32767 and rpu.sat(-40000, 16) == -32768 and rpu.sat(-5, 16) == -5
    log = rpu.SaturationLog()
    assert log.product("p", (1 << 23) - 1, (1 << 16) - 1, 0, 32) == (1 << 31) - 1
    assert log.events == ["p"]


def test_block_exponent_carry():
    log = rpu.SaturationLog()
    sh, E, mantissas = rpu.block_exponent([(1 << 16) - 1, 3], 4, log)
    assert (sh, E) == (1, 5) and mantissas == [32767, 2] and log.events == []
    log = rpu.SaturationLog()
    sh, E, mantissas = rpu.block_exponent([-(1 << 15), 100], 0, log)
    assert (sh, mantissas) == (0, [-(1 << 15), 100]) and not log


# PACKING

def test_record_round_trip():
    rng = random.Random(SEED + 1)
    for _ in range(500):
        fields = {name: rng.randrange(-(1 << 15), 1 << 15) for name in rpu.RECORD_FIELDS}
        for name, _, width in rpu.RECORD_TAIL:
            fields[name] = rng.randrange(1 << width)
        beats = rpu.pack_record(fields)
        assert all(0 <= beat < 1 << 128 for beat in beats)
        unpacked = rpu.unpack_record(beats)
        assert unpacked.pop("spare") == 0
        assert unpacked == fields
    beats = rpu.pack_record(dict(fields, res_x=-1, res_y=0, J_t00=0x1234, J_p12=-2, E=31, anchor=127))
    assert beats[0] & 0xFFFFFFFFFFFF == 0x12340000FFFF
    assert (beats[2] >> 48) & 0xFFFF == 0xFFFE
    assert (beats[2] >> 64) & 0x1F == 31 and (beats[2] >> 96) == 127


def test_record_matches_its_beats():
    rng = random.Random(SEED + 2)
    scene = rpu.make_scene(rng)
    for index, entry in enumerate(scene["obs_entries"]):
        item = rpu.record(scene["pose_table"], scene["landmark_table"], entry, index, 1)
        fields = rpu.unpack_record(item["beats"])
        assert fields["res_x"] == item["res_x"] and fields["res_y"] == item["res_y"]
        assert [fields[name] for name in rpu.RECORD_FIELDS[2:]] == item["mantissas"]
        assert (fields["E"], fields["buffer"], fields["index"]) == (item["E"], 1, index)
        assert (fields["landmark"], fields["target"], fields["anchor"]) == (
            item["landmark"], item["target"], item["anchor"])
        entries = rpu.jacobian_entries(item["J_t"], item["J_r"], item["J_p"])
        assert all(rpu.fits(J, 15 + item["sh"] + 1) for J in entries)
        assert item["sh"] == 0 or not all(rpu.fits(J, 15 + item["sh"]) for J in entries)


def test_packets_round_trip():
    rng = random.Random(SEED + 3)
    words = [rng.randrange(1 << 216) for _ in range(5)]
    beats = rpu.pose_packet(125, words[:3])
    assert len(beats) == 7 and [last for _, last in beats] == [0] * 6 + [1]
    assert beats[0][0] == 1 | 125 << 8 | 3 << 32
    assert beats[2][0] == words[0] >> 128
    assert rpu.parse_packet(beats) == (1, 125, words[:3])

    entries = [rng.randrange(1 << 55) for _ in range(5)]
    beats = rpu.landmark_packet(507, entries)
    assert len(beats) == 4 and beats[-1] == (entries[4], 1)
    assert beats[1][0] == entries[0] | entries[1] << 64
    assert rpu.parse_packet(beats) == (2, 507, entries)

    beats = rpu.observation_packet(1, entries[:4])
    assert beats[0][0] == 3 | 1 << 8 | 4 << 32 and len(beats) == 3
    assert rpu.parse_packet(beats) == (3, 1, entries[:4])

    for builder, first, count in ((rpu.pose_packet, 127, 2), (rpu.landmark_packet, 0, 0)):
        try:
            builder(first, [0] * count)
        except ValueError:
            continue
        raise AssertionError("packet outside its table was built")


def test_table_words_round_trip():
    rng = random.Random(SEED + 4)
    for _ in range(200):
        R = [[rng.randrange(-(1 << 15), 1 << 15) for _ in range(3)] for _ in range(3)]
        t = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(3)]
        word = rpu.pose_word(R, t)
        assert word < 1 << 216 and rpu.unpack_pose(word) == (R, t)
        landmark = (rng.randrange(-(1 << 15), 1 << 15), rng.randrange(-(1 << 15), 1 << 15),
                    rng.randrange(1 << 16), rng.randrange(128))
        assert rpu.unpack_landmark(rpu.landmark_entry(*landmark)) == landmark
        observation = (rng.randrange(512), rng.randrange(128),
                       rng.randrange(-(1 << 15), 1 << 15), rng.randrange(-(1 << 15), 1 << 15))
        entry = rpu.observation_entry(*observation)
        assert entry < 1 << 48 and rpu.unpack_observation(entry) == observation
    assert rpu.to_fixed(1.0, 14, 16) == 16384 and rpu.to_fixed(2.5, 14, 16) == 32767
    assert rpu.to_fixed(-600.0, 14, 24) == -(1 << 23) and rpu.to_fixed(-0.1, 12, 16, False) == 0


# SPECIAL CASES

def special_records(kind, seed):
    scene = rpu.special_scene(random.Random(seed), kind)
    return [rpu.record(scene["pose_table"], scene["landmark_table"], entry, index, 0)
            for index, entry in enumerate(scene["obs_entries"])]


def test_special_cases():
    for item in special_records("same_pose", SEED):
        assert item["anchor"] == item["target"] and not item["conflict"]
        assert not item["saturation"] and not item["depth"]
        assert abs(item["res_x"]) <= 2 and abs(item["res_y"]) <= 2
    for kind in ("near", "behind"):
        for item in special_records(kind, SEED):
            assert item["depth"] and item["Z_clamped"] == rpu.Z_CLAMP and item["lz"] == 14
            assert rpu.unpack_record(item["beats"])["depth"] == 1
    for item in special_records("wide", SEED):
        assert item["saturation"] and "u" in item["saturated_at"] and not item["depth"]
        assert rpu.unpack_record(item["beats"])["saturation"] == 1
    for item in special_records("far", SEED):
        assert item["saturation"] and "h_w0.t" in item["saturated_at"]


def test_conflict_decision():
    pose_table = {3: rpu.encode_pose(rpu.axis_angle([0, 0, 1], 0.0), [0, 0, 0]),
                  5: rpu.encode_pose(rpu.axis_angle([0, 1, 0], 0.1), [0.2, 0, 0]),
                  8: rpu.encode_pose(rpu.axis_angle([1, 0, 0], 0.1), [0, 0.2, 0])}
    landmark_table = {10: rpu.encode_landmark(0.1, -0.1, 0.25, 3)}
    expected = {3: False, 5: True, 8: False}
    items = []
    for target, conflict in expected.items():
        item = rpu.record(pose_table, landmark_table, rpu.encode_observation(10, target, 0.0, 0.0), 0, 0)
        assert item["conflict"] == conflict
        items.append(item)
    assert rpu.counters(items) == {"records": 3, "conflicts": 1, "saturated": 0, "depth": 0}


# TIMELINE

def test_timeline():
    timeline = rpu.record_timeline(100, [3, 2])
    assert [item["issue"] for item in timeline] == [102, 108, 114, 120, 126]
    assert timeline[0]["beats"] == (161, 162, 163) and timeline[-1]["last_beat"] == 187
    late = rpu.record_timeline(100, [2, 1, 1], [None, 120, 400])
    assert [item["issue"] for item in late] == [102, 108, 126, 401]
    assert rpu.LATENCY_CYCLES <= 64 and rpu.SCHEDULE_CYCLES == 6


# PLAIN SCRIPT

def print_figures():
    for name, figures in FIGURES.items():
        text = ", ".join(f"{key} {value:.3g}" if isinstance(value, float) else f"{key} {value}"
                         for key, value in figures.items())
        print(f"{name}: {text}")


def main(arguments):
    global SEED
    if "--wrong-shift" in arguments:
        rpu.SHIFTS["scale"] += 1
    if "--seed" in arguments:
        SEED = int(arguments[arguments.index("--seed") + 1])
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print_figures()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
