#!/usr/bin/env python3
"""Write the solver test cases under tests/cases from random windows and the reference model."""

import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pcg_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
GENERATED = "tests/gen_cases.py, regenerate with: python3 tests/gen_cases.py"

DAMPING = 0.1


# Binary32 rounding

def binary32(values):
    """Patterns of float64 values rounded to binary32, subnormals flushed to signed zeros."""
    patterns = np.asarray(values, dtype=np.float64).astype(np.float32).view(np.uint32)
    subnormal = (patterns & 0x7F800000) == 0
    patterns = np.where(subnormal, patterns & 0x80000000, patterns)
    return [int(p) for p in patterns.ravel()]


def single(value):
    return binary32([value])[0]


def upper_triangle(block):
    size = block.shape[0]
    return binary32([block[r, c] for r in range(size) for c in range(r, size)])


# Windows

def spread_counts(rng, landmarks, observations):
    """At least one observation per landmark, the rest spread at random."""
    return [1 + int(n) for n in rng.multinomial(observations - landmarks, np.full(landmarks, 1.0 / landmarks))]


def random_window(seed, cameras, counts, tol, cap, damping=DAMPING):
    rng = np.random.default_rng(seed)
    landmarks = len(counts)
    camera_hessians = np.zeros((cameras, 6, 6))
    landmark_hessians = np.zeros((landmarks, 3, 3))
    couplings = []
    observations = []

    for j, count in enumerate(counts):
        for n in range(count):
            camera = int(rng.integers(cameras))
            camera_jacobian = rng.normal(size=(2, 6))
            landmark_jacobian = rng.normal(size=(2, 3))
            camera_hessians[camera] += camera_jacobian.T @ camera_jacobian
            landmark_hessians[j] += landmark_jacobian.T @ landmark_jacobian
            coupling = camera_jacobian.T @ landmark_jacobian
            couplings.append([binary32(coupling[r]) for r in range(6)])
            observations.append((camera, n == count - 1))

    camera_hessians += damping * np.eye(6)
    landmark_hessians += damping * np.eye(3)

    return model.Window(
        tol=single(tol),
        cap=cap,
        camera_blocks=[upper_triangle(block) for block in camera_hessians],
        camera_inverses=[upper_triangle(np.linalg.inv(block)) for block in camera_hessians],
        landmark_inverses=[upper_triangle(np.linalg.inv(block)) for block in landmark_hessians],
        couplings=couplings,
        rhs=[binary32(row) for row in rng.normal(size=(cameras, 6))],
        observations=observations,
    )


def scaled_rhs(window, factor):
    return [binary32(np.array([model.to_float(v) for v in row]) * factor) for row in window.rhs]


def with_changes(window, **changes):
    fields = dict(window.__dict__)
    fields.update(changes)
    return model.Window(**fields)


def with_flags(window, flagged):
    return [(camera, o in flagged) for o, (camera, last) in enumerate(window.observations)]


def tiny_window():
    return random_window(11, 1, [1], 0.001, 20)


def small_window():
    return random_window(12, 2, [2, 2, 2], 0.001, 20)


def medium_window():
    rng = np.random.default_rng(13)
    return random_window(14, 16, spread_counts(rng, 64, 256), 0.01, 20)


# With unit damping and tol = 0 these seeds run on past convergence until
# delta' overflows, unless the delta floor ends them
UNIT_SCALE_SEEDS = (13, 26, 104, 134)


def unit_scale_window(seed):
    rng = np.random.default_rng(seed)
    cameras = int(rng.integers(1, 5))
    landmarks = int(rng.integers(1, 9))
    observations = int(rng.integers(landmarks, 3 * landmarks + 1))
    return random_window(seed, cameras, spread_counts(rng, landmarks, observations), 0, 65535, damping=1.0)


# Fixed window

def patterns(text):
    return [int(word, 16) for word in text.split()]


def rows_of(text):
    return [patterns(row) for row in text.split("/")]


# The reduced system is well conditioned (eigenvalues of S from 1.01 to 7.12).
# x stands still from iteration 7, and delta' passes 2^-100 in iteration 12.
DIVERGING_TAIL_X = patterns("3d0e076f be1fbcf6 be8d2f1e 3dad67de be6bb8af bdbb1815")


def diverging_tail_window():
    return model.Window(
        tol=0,
        cap=65535,
        camera_blocks=[patterns("400cd7f7 3e02da25 3f0dd57c bf4fe242 be0d4fa6 bfc4a411 404227d4 3f074d53 3fa9024c "
                                "be78978a c021fa71 40c3ea26 bd8e19bf bfdb939e beef5b7c 407cf15c bf20ccf4 c044d08c "
                                "41286a02 3f196ea6 41273841")],
        camera_inverses=[patterns("3f33ffca 3c2b130e bd362497 3e936f57 3c0e466d 3e40a417 3ee0f5d8 bd0eeeca "
                                  "bda77d28 bba3d6ce 3da928f4 3e360c68 3b907fce 3ce79268 bbf11cf7 3eeedc47 "
                                  "3caf5e4b 3e229376 3dce6690 3af26e2e 3e422b67")],
        landmark_inverses=[patterns("3eded5e5 bda753b0 bcc36ee0 3e6cf710 bda42ab6 3df636ed"),
                           patterns("3ee1803f bcc7bac2 be2a37c5 3f0e0800 bec45336 3f21c77e")],
        couplings=[
            rows_of("bf7155e3 bdc07ad3 3ccbf071 / 3f0f8285 3f1d9511 3eab6b54 / bfc1bb08 bfdca50c bf714c42 / "
                    "3f4d9e39 be672fff be595b0a / 3e866c39 400364a8 3fa12c8c / 3f7e5cc9 3ea91fdc 3df21fa7"),
            rows_of("3e3fb57d 3f982457 3fb3cf23 / 3e1094fe 3edead34 3fb27a3b / 3e690623 bf32bb71 4050cf8c / "
                    "be013144 be2c7c39 bfb3eed4 / bec9cc78 c0381fe6 c02bdf8e / bd803c1a c0023a77 3f37e81c"),
            rows_of("bdf6a181 be4891ec be49fa19 / bfa10181 bff2eb9c bff7a7e4 / bf3486fa bf80fbb8 bf84bd62 / "
                    "bfe153e9 bfbd7761 bfdb1c59 / bf9490f5 3fc9e8c6 3f846117 / 40530ab3 404df536 40655d0e"),
        ],
        rhs=[patterns("3ba1e2c5 be8cf12b bea9f2f1 3ec3f545 bfe241b7 beceed12")],
        observations=[(0, False), (0, True), (0, True)],
    )


# Hand-made windows

NO_COUPLING = [[model.POSITIVE_ZERO] * 3 for _ in range(6)]
OVERFLOWING_HALF = 1.5 ** 0.5 * 2.0 ** 63.5


def decoupled(window, camera_block, camera_inverse, rhs):
    """Every camera gets the same diagonal-like blocks and b, and no observation couples them."""
    return with_changes(window, camera_blocks=[upper_triangle(camera_block)] * window.cameras,
                        camera_inverses=[upper_triangle(camera_inverse)] * window.cameras,
                        couplings=[NO_COUPLING] * window.observation_count,
                        rhs=[binary32(rhs)] * window.cameras)


def with_entry(upper, index, value):
    changed = list(upper)
    changed[index] = value
    return changed


def not_finite_windows(tiny):
    """tiny_1x1x1 with a non-finite value in b, M^-1, E and B in turn, then finite data whose r . z overflows."""
    positive = upper_triangle(np.eye(6) + 0.1)
    ones = [model.ONE] * 6
    coupling = [list(row) for row in tiny.couplings[0]]
    coupling[5][2] = model.CANONICAL_NAN
    return [
        # every z element is +inf, so delta_0 is +inf rather than a NaN
        with_changes(tiny, camera_inverses=[positive], rhs=[ones[:4] + [model.INFINITY, model.ONE]]),
        # M^-1[5][5] x b[5] is inf x 0
        with_changes(tiny, camera_inverses=[with_entry(positive, 20, model.INFINITY)], rhs=[ones[:5] + [0]]),
        with_changes(tiny, couplings=[coupling]),
        with_changes(tiny, camera_blocks=[with_entry(tiny.camera_blocks[0], 20, model.INFINITY)]),
        # b[0]^2 = b[1]^2 = 1.5 x 2^127, so only their sum overflows
        decoupled(tiny, np.eye(6), np.eye(6), [OVERFLOWING_HALF, OVERFLOWING_HALF, 0, 0, 0, 0]),
    ]


def step_overflow_windows(tiny):
    """alpha = 2^130 in the first iteration, then beta = 2^130 after it."""
    alpha = decoupled(tiny, 2.0 ** -120 * np.eye(6), 2.0 ** -10 * np.eye(6), [2.0 ** 20] * 6)
    # r moves almost all of its length into the element whose curvature is 2^132 times larger
    beta = decoupled(tiny, np.diag([2.0 ** -70, 2.0 ** 62, 1, 1, 1, 1]), 2.0 ** -10 * np.eye(6),
                     [1.0, 2.0 ** -66, 0, 0, 0, 0])
    return [alpha, beta]


def x_range_windows(tiny):
    """alpha x p underflows in one element, then overflows in all six."""
    # alpha = 1/6 and p[5] = 1.9 x 2^-126 give a significand product above 2 and
    # a product exponent below 2^-126 even after normalization, so x[5] flushes
    low = decoupled(tiny, 6.0 * np.eye(6), np.eye(6), [1.0] * 5 + [1.9 * 2.0 ** -126])
    high = decoupled(tiny, 2.0 ** -120 * np.eye(6), np.eye(6), [2.0 ** 10] * 6)
    return [low, high]


def beta_underflow_window(tiny):
    """After one iteration only r[1] = -2^-48 is left, so delta' = 2^-96 and beta = 2^-128 flushes to zero."""
    return with_changes(decoupled(tiny, np.diag([1, 2, 1, 1, 1, 1]), np.eye(6), [2.0 ** 16, 2.0 ** -48, 0, 0, 0, 0]),
                        tol=0)


def floor_edge_window(tiny):
    """delta' = 2^-100 exactly after iteration 1, then 225/361 x 2^-100 after iteration 2."""
    # alpha = 1 clears r[0] and leaves r[1] = r[2] = -2^-51 with M^-1 = 2 on both
    return with_changes(decoupled(tiny, np.diag([1, 1, 8.5, 1, 1, 1]), np.diag([1, 2, 2, 1, 1, 1]),
                                  [1.0, 2.0 ** -51, 2.0 ** -55, 0, 0, 0]),
                        tol=0)


def flushed_curvature_window(small):
    """delta' = 2^-95 after iteration 1, then every product of p . q flushes."""
    return with_changes(decoupled(small, np.diag([1, 2.0 ** -40, 1, 1, 1, 1]), np.eye(6),
                                  [1.0, 2.0 ** -48, 0, 0, 0, 0]),
                        tol=single(2.0 ** -64), cap=50)


def solve_with_floor(window, exponent):
    """Solve with another delta floor, where 0 leaves a flushed delta' or p . q as the only end near underflow."""
    floor = model.DELTA_FLOOR_EXPONENT
    model.DELTA_FLOOR_EXPONENT = exponent
    try:
        return model.solve(window)
    finally:
        model.DELTA_FLOOR_EXPONENT = floor


# Case writing

def beats_of(packets):
    return [beat for one_packet in packets for beat in one_packet]


def status_fields(beats):
    status = beats[-1][1]
    return status & 0xF, (status >> 4) & 0x1FF, (status >> 16) & 0xFFFF


def describe(window, load, expected, header=None):
    if header is None:
        header = dict(cameras=window.cameras, landmarks=window.landmarks,
                      observations=window.observation_count, tol=window.tol, cap=window.cap)
    status, checks, iterations = status_fields(expected)
    return dict(header, load_beats=len(load), result_beats=len(expected),
                status=model.STATUS_NAMES[status], checks=checks, iterations=iterations)


def tol_text(tol):
    return "0x%08X (%.9g)" % (tol, model.to_float(tol))


def write_case(name, purpose, segments):
    """Each segment is a window's load beats and the window it describes."""
    port = model.LoadPort()
    load = []
    expected = []
    details = []
    for beats, window, header in segments:
        results = []
        for last, data in beats:
            results += port.accept(last, data)
        details.append(describe(window, beats, results, header))
        load += beats
        expected += results

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "load.mem").write_text("".join(model.beat_line(*beat) + "\n" for beat in load))
    (folder / "expect.mem").write_text("".join(model.beat_line(*beat) + "\n" for beat in expected))

    lines = ["generated = by " + GENERATED, "name = " + name, "purpose = " + purpose,
             "windows = %d" % len(details)]
    keys = ("cameras", "landmarks", "observations", "tol", "cap",
            "load_beats", "result_beats", "status", "iterations")
    if len(details) == 1:
        suffixes = [""]
    else:
        suffixes = ["_%d" % (n + 1) for n in range(len(details))]
        lines += ["load_beats = %d" % len(load), "result_beats = %d" % len(expected)]
    for suffix, detail in zip(suffixes, details):
        for key in keys:
            value = detail[key]
            if key == "tol":
                value = tol_text(value)
            lines.append("%s%s = %s" % (key, suffix, value))
    (folder / "case.txt").write_text("\n".join(lines) + "\n")
    return details


def good(window):
    """A well-formed window, whose packets must decode back to the same window."""
    beats = model.load_beats(window)
    port = model.LoadPort()
    for last, data in beats[:-1]:
        port.accept(last, data)
    if port.window() != window:
        raise RuntimeError("packet round trip changed the window")
    return beats, window, None


def broken(window, packets):
    return beats_of(packets), window, None


def packets_with(window, position, extra):
    packets = model.load_packets(window)
    return packets[:position] + [extra] + packets[position:]


def packets_replacing(window, position, replacement):
    packets = model.load_packets(window)
    packets[position] = replacement
    return packets


def packets_without(window, position):
    packets = model.load_packets(window)
    return packets[:position] + packets[position + 1:]


def configuration_with_tol(window, tol):
    return model.packet(model.configuration_header(window.cameras, window.landmarks, window.observation_count,
                                                   window.cap, tol), [])


def header_with_tol(window, tol):
    return dict(cameras=window.cameras, landmarks=window.landmarks, observations=window.observation_count,
                tol=tol, cap=window.cap)


def list_with_padding(window):
    """List packet whose entries past O hold camera index 127, the first of them flagged."""
    payload = model.observation_payload(window)
    for o in range(window.observation_count, 4 * len(payload)):
        payload[o // 4] |= model.list_entry(127, o == window.observation_count) << (8 * (o % 4))
    return model.packet(model.OBSERVATION_LIST, payload)


def several_checks_windows(small):
    """Three windows that fail several checks at once, as (load beats, window, header)."""
    packets = model.load_packets(small)
    faulty_list = with_changes(small, observations=[(small.cameras + 1 if o == 0 else camera, o in {1, 3})
                                                    for o, (camera, last) in enumerate(small.observations)])
    first = (packets[:1] + [model.packet(0x0B, [])] + packets[1:4]
             + model.load_packets(faulty_list)[5:])
    second = ([configuration_with_tol(small, model.CANONICAL_NAN),
               model.packet(model.CAMERA_BLOCKS, model.camera_payload(small)[:-1])] + packets[4:])
    # a later copy of the list that ends early is judged on its own beats
    third = packets[:6] + [model.packet(model.OBSERVATION_LIST, model.observation_payload(small)[:-1])] + packets[6:]
    return [(beats_of(first), small, None),
            (beats_of(second), small, header_with_tol(small, model.CANONICAL_NAN)),
            (beats_of(third), small, None)]


# Cases

def main():
    started = time.time()
    tiny = tiny_window()
    small = small_window()
    medium = medium_window()
    counts_rng = np.random.default_rng(1)
    full = random_window(2, 32, spread_counts(counts_rng, 256, 1024), 1e-5, 64)
    first = random_window(3, 12, spread_counts(counts_rng, 40, 150), 0.001, 40)
    second = random_window(4, 32, spread_counts(counts_rng, 96, 384), 0.0001, 40)
    medium_rhs_tiny = scaled_rhs(medium, 2.0 ** -70)

    # Without the scaling, the recursive residual decays by about a decade per
    # iteration and delta' passes the 2^-100 floor in iteration 36. Scaling b by
    # 2^48 raises delta by 2^96, which keeps all 50 iterations far above the floor.
    medium_rhs_large = scaled_rhs(medium, 2.0 ** 48)
    unit_scale = with_changes(medium, tol=0, cap=50)

    # tol x tol = 2^-128 flushes, so the threshold is zero as with tol = 0
    flushed_tol = with_changes(small, tol=single(2.0 ** -64), cap=50)
    flushed_curvature = flushed_curvature_window(small)

    diverging_tail = diverging_tail_window()
    unit_scale_drawn = [unit_scale_window(seed) for seed in UNIT_SCALE_SEEDS]
    floor_edge = floor_edge_window(tiny)

    negative = with_changes(tiny, rhs=[[model.ONE] + [0] * 5],
                            camera_inverses=[[single(-1.0)] + tiny.camera_inverses[0][1:]])

    flat = with_changes(small, camera_blocks=[[0] * 21] * small.cameras,
                        couplings=[NO_COUPLING] * small.observation_count)
    concave = with_changes(small, camera_blocks=[upper_triangle(-np.eye(6))] * small.cameras,
                           camera_inverses=[upper_triangle(np.eye(6))] * small.cameras,
                           couplings=[NO_COUPLING] * small.observation_count)
    odd_rng = np.random.default_rng(15)
    odd_first = random_window(16, 8, spread_counts(odd_rng, 33, 99), 0.001, 20)
    odd_second = random_window(17, 5, [2, 12, 3, 1, 5, 4, 6, 2, 10], 0.001, 20)

    no_config_header = dict(cameras=0, landmarks=0, observations=0, tol=0, cap=0)

    cases = [
        ("workload_full", "full window (32 cameras, 256 landmarks, 1,024 observations) solved to convergence",
         [good(full)]),
        ("two_windows", "two different windows loaded and solved back to back",
         [good(first), good(second)]),
        ("tiny_1x1x1", "smallest window, one camera, one landmark, one observation",
         [good(tiny)]),
        ("three_landmarks", "two cameras and three landmarks with two observations each",
         [good(small)]),
        ("single_obs_full", "full camera and landmark counts with one observation per landmark, cap 3",
         [good(random_window(5, 32, [1] * 256, 0.0001, 3))]),
        ("alternating", "landmarks alternating between 2 and 32 observations, cap 3",
         [good(random_window(6, 32, [2, 32] * 16, 0.0001, 3))]),
        ("uneven_full", "full window of 32 landmarks with 25 observations and then 224 with one, cap 3",
         [good(random_window(7, 32, [25] * 32 + [1] * 224, 0.0001, 3))]),
        ("medium", "mid-size window that converges in a few iterations",
         [good(medium)]),
        ("rhs_zero", "medium with b = 0, converges before the first iteration",
         [good(with_changes(medium, rhs=[[0] * 6 for _ in medium.rhs]))]),
        ("rhs_tiny", "medium with b scaled by 2^-70, so r . z flushes to zero and the solve converges at once",
         [good(with_changes(medium, rhs=medium_rhs_tiny))]),
        ("tol_zero_cap50", "medium with tol = 0, cap 50 and b scaled by 2^48, runs until the cap",
         [good(with_changes(medium, tol=0, cap=50, rhs=medium_rhs_large))]),
        ("cap_zero", "medium with cap 0, returns x = 0",
         [good(with_changes(medium, cap=0))]),
        ("cap_one", "medium with cap 1, stops after one iteration",
         [good(with_changes(medium, cap=1))]),
        ("negative_delta", "indefinite M^-1 gives a negative delta_0 and BREAKDOWN",
         [good(negative)]),
        ("zero_curvature", "three_landmarks with B = 0 and no coupling, so p . q = 0 ends with ZERO_CURVATURE",
         [good(flat)]),
        ("negative_curvature", "three_landmarks with B = -I, M^-1 = I and no coupling, so p . q < 0 is BREAKDOWN",
         [good(concave)]),
        ("tol_zero_unit_scale", "medium with tol = 0 and cap 50 at unit scale, ended by delta' below 2^-100",
         [good(unit_scale)]),
        ("tol_flushed_small", "tol = 2^-64, whose square flushes: three_landmarks ended by delta' below 2^-100, "
         "then a decoupled window ended by an underflowed p . q",
         [good(flushed_tol), good(flushed_curvature)]),
        ("tol_zero_floor", "tol = 0 on a well-conditioned window (C = 1, L = 2, O = 3) whose delta' passes "
         "2^-100 after 12 iterations and would overflow after 164",
         [good(diverging_tail)]),
        ("tol_zero_drawn", "four windows drawn with unit damping and tol = 0, each ended by delta' below 2^-100 "
         "before the recurrence overflows",
         [good(window) for window in unit_scale_drawn]),
        ("delta_floor", "delta' of exactly 2^-100 after iteration 1 lets the solve go on, and 0.62 x 2^-100 "
         "after iteration 2 ends it with PRECISION_LIMIT",
         [good(floor_edge)]),
        ("not_finite_data", "tiny_1x1x1 with an infinity in b, M^-1, E (a NaN) or B, then an overflowing r . z",
         [good(window) for window in not_finite_windows(tiny)]),
        ("not_finite_step", "alpha overflows in the first iteration, then beta after the first iteration",
         [good(window) for window in step_overflow_windows(tiny)]),
        ("x_range", "alpha x p underflows to zero in one element of x, then overflows to infinity",
         [good(window) for window in x_range_windows(tiny)]),
        ("beta_underflow", "beta below 2^-126 flushes to zero, so the second direction is z alone",
         [good(beta_underflow_window(tiny))]),
        ("odd_landmarks", "33 and then 9 landmarks, so every pass ends on a single inverse, O = 99 and 45",
         [good(odd_first), good(odd_second)]),
        ("bad_final_flag", "list entry O-1 carries no flag (flag count still L), then tiny_1x1x1",
         [broken(small, model.load_packets(with_changes(small, observations=with_flags(small, {1, 3, 4})))),
          good(tiny)]),
        ("extra_flag", "L+1 flags in the observation list, then tiny_1x1x1",
         [broken(small, model.load_packets(with_changes(small, observations=with_flags(small, {0, 1, 3, 5})))),
          good(tiny)]),
        ("camera_range", "a camera index equal to C in the observation list, then tiny_1x1x1",
         [broken(small, model.load_packets(with_changes(
             small, observations=[(small.cameras if o == 2 else camera, last)
                                  for o, (camera, last) in enumerate(small.observations)]))),
          good(tiny)]),
        ("bad_length", "coupling packet ending one beat early, then tiny_1x1x1",
         [broken(small, packets_replacing(
             small, 1, model.packet(model.COUPLING, model.coupling_payload(small)[:-1]))),
          good(tiny)]),
        ("unknown_type", "a two-beat packet of type 0x09 inside a window, then tiny_1x1x1",
         [broken(small, packets_with(small, 3, model.packet(0x09, [0x5A5A]))),
          good(tiny)]),
        ("no_config", "data packets and start with no configuration packet, then tiny_1x1x1",
         [(beats_of(model.load_packets(small)[1:]), small, no_config_header),
          good(tiny)]),
        ("start_only", "a lone start packet, so bits 4 and 6 to 10 of the check field are set",
         [([(True, model.START)], small, no_config_header)]),
        ("tol_range", "tol = 1.0 lies out of range while all five data packets arrive (check bit 4), "
         "then tiny_1x1x1",
         [(beats_of([configuration_with_tol(small, model.ONE)] + model.load_packets(small)[1:]), small,
           header_with_tol(small, model.ONE)),
          good(tiny)]),
        ("long_packet", "a right-hand side one beat too long before a good copy, a packet error alone "
         "(check bit 5), then tiny_1x1x1",
         [broken(small, packets_with(small, 4, model.packet(model.RIGHT_HAND_SIDE,
                                                            model.rhs_payload(small) + [model.ONE]))),
          good(tiny)]),
        ("missing_coupling", "no coupling packet (check bit 6), then tiny_1x1x1",
         [broken(small, packets_without(small, 1)), good(tiny)]),
        ("missing_landmarks", "no landmark-inverse packet (check bit 7), then tiny_1x1x1",
         [broken(small, packets_without(small, 2)), good(tiny)]),
        ("missing_cameras", "no camera-block packet (check bit 8), then tiny_1x1x1",
         [broken(small, packets_without(small, 3)), good(tiny)]),
        ("missing_rhs", "no right-hand side (check bit 9), then tiny_1x1x1",
         [broken(small, packets_without(small, 4)), good(tiny)]),
        ("missing_list", "no observation list (check bit 10), then tiny_1x1x1",
         [broken(small, packets_without(small, 5)), good(tiny)]),
        ("few_flags", "L-1 flags with a flag on entry O-1 (check bit 11), entries of camera 127 past O "
         "and the first of them flagged, then tiny_1x1x1",
         [broken(small, packets_replacing(small, 5, list_with_padding(
             with_changes(small, observations=with_flags(small, {3, 5}))))),
          good(tiny)]),
        ("camera_index", "camera index 64 with C = 2 in the observation list (check bit 12), entries of "
         "camera 127 past O and the first of them flagged, then tiny_1x1x1",
         [broken(small, packets_replacing(small, 5, list_with_padding(with_changes(
             small, observations=[(64 if o == 4 else camera, last)
                                  for o, (camera, last) in enumerate(small.observations)])))),
          good(tiny)]),
        ("several_checks", "three windows that fail several checks each (bits 5, 9, 11 and 12, then "
         "4 to 8, then 5 and 11), then tiny_1x1x1",
         several_checks_windows(small) + [good(tiny)]),
    ]

    tiny_result = ("CONVERGED", range(1, 7))
    expected = {
        "workload_full": [("CONVERGED", range(8, 13))],
        "two_windows": [("CONVERGED", range(1, 41)), ("CONVERGED", range(1, 41))],
        "tiny_1x1x1": [tiny_result],
        "three_landmarks": [("CONVERGED", range(1, 21))],
        "single_obs_full": [("ITERATION_CAP", [3])],
        "alternating": [("ITERATION_CAP", [3])],
        "uneven_full": [("ITERATION_CAP", [3])],
        "medium": [("CONVERGED", range(2, 9))],
        "rhs_zero": [("CONVERGED", [0])],
        "rhs_tiny": [("CONVERGED", [0])],
        "tol_zero_cap50": [("ITERATION_CAP", [50])],
        "cap_zero": [("ITERATION_CAP", [0])],
        "cap_one": [("ITERATION_CAP", [1])],
        "negative_delta": [("BREAKDOWN", [0])],
        "zero_curvature": [("ZERO_CURVATURE", [0])],
        "negative_curvature": [("BREAKDOWN", [0])],
        "tol_zero_unit_scale": [("PRECISION_LIMIT", [36])],
        "tol_flushed_small": [("PRECISION_LIMIT", [31]), ("PRECISION_LIMIT", [1])],
        "tol_zero_floor": [("PRECISION_LIMIT", [12])],
        "tol_zero_drawn": [("PRECISION_LIMIT", range(10, 41))] * len(UNIT_SCALE_SEEDS),
        "delta_floor": [("PRECISION_LIMIT", [2])],
        "not_finite_data": [("NOT_FINITE", [0])] * 5,
        "not_finite_step": [("NOT_FINITE", [0]), ("NOT_FINITE", [1])],
        "x_range": [("CONVERGED", [1])] * 2,
        "beta_underflow": [("CONVERGED", [2])],
        "odd_landmarks": [("CONVERGED", range(1, 21))] * 2,
    }
    checks = {
        "bad_final_flag": [11],
        "extra_flag": [11],
        "camera_range": [12],
        "bad_length": [5, 6],
        "unknown_type": [5],
        "no_config": [4, 5, 6, 7, 8, 9, 10],
        "tol_range": [4],
        "long_packet": [5],
        "missing_coupling": [6],
        "missing_landmarks": [7],
        "missing_cameras": [8],
        "missing_rhs": [9],
        "missing_list": [10],
        "few_flags": [11],
        "camera_index": [12],
    }
    for name, bits in checks.items():
        expected[name] = [("CONFIG_ERROR", [0], bits), tiny_result]
    expected["start_only"] = [("CONFIG_ERROR", [0], [4, 6, 7, 8, 9, 10])]
    expected["several_checks"] = [("CONFIG_ERROR", [0], [5, 9, 11, 12]), ("CONFIG_ERROR", [0], [4, 5, 6, 7, 8]),
                                  ("CONFIG_ERROR", [0], [5, 11]), tiny_result]

    failures = []
    for name, purpose, segments in cases:
        details = write_case(name, purpose, segments)
        summary = ", ".join("%s after %d, %d load and %d result beats"
                            % (d["status"], d["iterations"], d["load_beats"], d["result_beats"]) for d in details)
        print("%-20s %s" % (name, summary))
        if len(expected.get(name, [])) != len(details):
            failures.append("%s has no expected result for every window" % name)
        for detail, (status, iterations, *bits) in zip(details, expected.get(name, [])):
            if detail["status"] != status or detail["iterations"] not in iterations:
                failures.append("%s ended with %s after %d iterations"
                                % (name, detail["status"], detail["iterations"]))
            if detail["checks"] != model.check_field(*(bits[0] if bits else [])):
                failures.append("%s ended with check field 0x%03X" % (name, detail["checks"]))

    # what the status alone does not show
    low, high = [model.solve(window) for window in x_range_windows(tiny)]
    if low.x[0][5] != model.POSITIVE_ZERO or not all(model.is_finite(v) and not model.is_zero(v) for v in low.x[0][:5]):
        failures.append("x_range window 1 does not flush x[5] alone")
    if not all(model.is_infinite(v) for v in high.x[0]):
        failures.append("x_range window 2 does not overflow x")
    unknown = not_finite_windows(tiny)
    if model.solve(unknown[0]).delta_0 != model.INFINITY:
        failures.append("not_finite_data window 1 does not give delta_0 = +inf")
    half = unknown[4].rhs[0][0]
    if not model.is_finite(model.fmul(half, half)) or model.solve(unknown[4]).delta_0 != model.INFINITY:
        failures.append("not_finite_data window 5 does not overflow in the sum of r . z alone")
    first = model.solve(with_changes(beta_underflow_window(tiny), cap=1))
    if model.is_zero(first.delta) or not model.is_zero(model.fdiv(first.delta, first.delta_0)):
        failures.append("beta_underflow does not flush beta")
    if first.status != model.ITERATION_CAP:
        failures.append("beta_underflow ends with delta' below 2^-100 after the first iteration")

    # The floor returns the delta' that ended the solve, a flushed p . q the delta before it
    floor = model.DELTA_FLOOR_EXPONENT
    ended = [("tol_zero_unit_scale", unit_scale, True), ("tol_flushed_small window 1", flushed_tol, True),
             ("tol_flushed_small window 2", flushed_curvature, False), ("tol_zero_floor", diverging_tail, True),
             ("delta_floor", floor_edge, True)]
    ended += [("tol_zero_drawn window %d" % (n + 1), window, True) for n, window in enumerate(unit_scale_drawn)]
    results = {}
    for name, window, by_floor in ended:
        result = results[name] = model.solve(window)
        if (model.exponent_field(result.delta) < floor) != by_floor:
            failures.append("%s is not ended by %s" % (name, "the delta floor" if by_floor else "a flushed p . q"))
    if model.solve(with_changes(unit_scale, cap=23)).x != results["tol_zero_unit_scale"].x:
        failures.append("tol_zero_unit_scale changes x after iteration 23")
    if not model.is_zero(model.fmul(flushed_tol.tol, flushed_tol.tol)):
        failures.append("tol_flushed_small does not flush tol x tol")
    if results["tol_zero_floor"].x[0] != DIVERGING_TAIL_X:
        failures.append("tol_zero_floor does not return the x it holds from iteration 7")

    # without the floor these windows overflow
    for name, window in [("tol_zero_floor", diverging_tail)] + [
            ("tol_zero_drawn window %d" % (n + 1), window) for n, window in enumerate(unit_scale_drawn)]:
        unbounded = solve_with_floor(window, 0)
        if unbounded.status != model.NOT_FINITE:
            failures.append("%s ends with %s after %d iterations without the delta floor"
                            % (name, model.STATUS_NAMES[unbounded.status], unbounded.iterations))

    # A floor one binade higher, or <= in place of <, stops delta_floor after
    # iteration 1, and one binade lower lets it run on
    if model.solve(with_changes(floor_edge, cap=1)).delta != model.from_float(2.0 ** -100):
        failures.append("delta_floor does not reach delta' = 2^-100 after iteration 1")
    if model.exponent_field(results["delta_floor"].delta) != floor - 1:
        failures.append("delta_floor does not end with delta' in the binade below 2^-100")
    for exponent in (floor - 1, floor + 1):
        moved = solve_with_floor(floor_edge, exponent)
        if (moved.status, moved.iterations) == (model.PRECISION_LIMIT, 2):
            failures.append("delta_floor ends alike with the floor at exponent field %d" % exponent)

    print("%.1f s" % (time.time() - started))
    for failure in failures:
        print("error: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
