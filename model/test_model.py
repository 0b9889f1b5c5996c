"""Self-test of the reference model."""

import pathlib
import struct
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pcg_model as m  # noqa: E402


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def pattern(significand, exponent):
    """Normal binary32 of value significand x 2^(exponent - 23), 2^23 <= significand < 2^24."""
    return ((exponent + 127) << 23) | (significand - (1 << 23))


def exact(a):
    return Fraction(m.to_float(a))


MAX = 0x7F7FFFFF
SIGN = m.SIGN_BIT


# Arithmetic rules

def test_subnormal_operands_count_as_zero():
    assert m.fmul(0x00000001, bits(1.0)) == m.POSITIVE_ZERO
    assert m.fmul(0x80400000, bits(1.0)) == m.NEGATIVE_ZERO
    assert m.fadd(0x00400000, bits(1.0)) == bits(1.0)
    assert m.fadd(0x00400000, 0x80400000) == m.POSITIVE_ZERO
    assert m.fadd(0x80000001, 0x80000001) == m.NEGATIVE_ZERO
    assert m.fdiv(bits(1.0), 0x00000001) == m.INFINITY
    assert m.fmul(0x00000001, m.INFINITY) == m.CANONICAL_NAN


def test_product_near_smallest_normal():
    # exact product 2^-126 (1 - 355328 x 2^-47) rounds up to 2^-126 and is kept
    a = pattern(12000000, -63)
    b = pattern(11728124, -64)
    assert Fraction(2) ** -126 - exact(a) * exact(b) < Fraction(2) ** -151
    assert m.fmul(a, b) == 0x00800000
    assert m.fmul(a ^ SIGN, b) == 0x80800000

    # one step of b lower, the rounded magnitude stays below 2^-126 and flushes
    b = pattern(11728123, -64)
    assert m.fmul(a, b) == m.POSITIVE_ZERO
    assert m.fmul(a, b ^ SIGN) == m.NEGATIVE_ZERO

    # a tie halfway below 2^-126 goes to the even significand, which is 2^-126
    a = pattern(9539072, -63)
    b = pattern(14753792, -64)
    assert Fraction(2) ** -126 - exact(a) * exact(b) == Fraction(2) ** -151
    assert m.fmul(a, b) == 0x00800000


def test_sum_near_smallest_normal():
    a = 0x00C00000
    b = 0x80A00000
    assert m.fadd(a, b) == m.POSITIVE_ZERO
    assert m.fadd(a ^ SIGN, b ^ SIGN) == m.NEGATIVE_ZERO
    assert m.fsub(0x00900000, 0x00800000) == m.POSITIVE_ZERO
    assert m.fsub(0x00800000, 0x00900000) == m.NEGATIVE_ZERO
    assert m.fsub(0x01000000, 0x00800000) == 0x00800000


def test_overflow():
    assert m.fmul(bits(2.0 ** 127), bits(2.0)) == m.INFINITY
    assert m.fmul(bits(-(2.0 ** 127)), bits(2.0)) == m.INFINITY | SIGN
    half_ulp = bits(2.0 ** 103)
    assert m.fadd(MAX, half_ulp) == m.INFINITY
    assert m.fadd(MAX, half_ulp - 1) == MAX
    assert m.fsub(MAX ^ SIGN, half_ulp) == m.INFINITY | SIGN
    assert m.fdiv(MAX, bits(0.5)) == m.INFINITY


def test_ties_to_even():
    assert m.fadd(bits(1.0), bits(2.0 ** -24)) == bits(1.0)
    assert m.fadd(0x3F800001, bits(2.0 ** -24)) == 0x3F800002
    assert m.fadd(bits(1.0), bits(2.0 ** -24 + 2.0 ** -47)) == 0x3F800001
    assert m.fmul(0x3F800800, 0x3F800800) == 0x3F801000
    assert m.fmul(0x3F800001, 0x3F800001) == 0x3F800002
    assert m.fdiv(bits(1.0), bits(3.0)) == 0x3EAAAAAB
    assert m.fdiv(bits(2.0), bits(3.0)) == 0x3F2AAAAB


def test_zero_signs():
    for x in (m.POSITIVE_ZERO, m.NEGATIVE_ZERO, bits(1.0), bits(-3.5), MAX, m.INFINITY, 0x00800000):
        assert m.fadd(x, m.NEGATIVE_ZERO) == x
        assert m.fadd(m.NEGATIVE_ZERO, x) == x
    assert m.fadd(bits(1.5), bits(-1.5)) == m.POSITIVE_ZERO
    assert m.fadd(bits(-1.5), bits(1.5)) == m.POSITIVE_ZERO
    assert m.fsub(bits(2.0), bits(2.0)) == m.POSITIVE_ZERO
    assert m.fadd(m.POSITIVE_ZERO, m.NEGATIVE_ZERO) == m.POSITIVE_ZERO
    assert m.fadd(m.NEGATIVE_ZERO, m.NEGATIVE_ZERO) == m.NEGATIVE_ZERO
    assert m.fsub(m.NEGATIVE_ZERO, m.POSITIVE_ZERO) == m.NEGATIVE_ZERO


def test_signs_of_products_and_quotients():
    assert m.fmul(m.NEGATIVE_ZERO, bits(5.0)) == m.NEGATIVE_ZERO
    assert m.fmul(m.NEGATIVE_ZERO, bits(-5.0)) == m.POSITIVE_ZERO
    assert m.fmul(m.INFINITY | SIGN, bits(-2.0)) == m.INFINITY
    assert m.fmul(m.INFINITY, bits(-2.0)) == m.INFINITY | SIGN
    assert m.fdiv(bits(1.0), m.NEGATIVE_ZERO) == m.INFINITY | SIGN
    assert m.fdiv(bits(-1.0), m.POSITIVE_ZERO) == m.INFINITY | SIGN
    assert m.fdiv(m.NEGATIVE_ZERO, bits(-4.0)) == m.POSITIVE_ZERO
    assert m.fdiv(bits(3.0), m.INFINITY | SIGN) == m.NEGATIVE_ZERO
    assert m.fdiv(m.INFINITY, bits(-3.0)) == m.INFINITY | SIGN


def test_invalid_operations_give_canonical_nan():
    nans = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF)
    for nan in nans:
        for op in (m.fmul, m.fadd, m.fsub, m.fdiv):
            assert op(nan, bits(1.0)) == m.CANONICAL_NAN
            assert op(bits(1.0), nan) == m.CANONICAL_NAN
    assert m.fsub(m.INFINITY, m.INFINITY) == m.CANONICAL_NAN
    assert m.fadd(m.INFINITY, m.INFINITY | SIGN) == m.CANONICAL_NAN
    assert m.fadd(m.INFINITY, m.INFINITY) == m.INFINITY
    assert m.fmul(m.POSITIVE_ZERO, m.INFINITY | SIGN) == m.CANONICAL_NAN
    assert m.fdiv(m.POSITIVE_ZERO, m.NEGATIVE_ZERO) == m.CANONICAL_NAN
    assert m.fdiv(m.INFINITY, m.INFINITY | SIGN) == m.CANONICAL_NAN


def test_comparisons():
    assert m.fle(m.NEGATIVE_ZERO, m.POSITIVE_ZERO)
    assert m.fle(m.POSITIVE_ZERO, m.NEGATIVE_ZERO)
    assert m.fle(0x00000001, m.NEGATIVE_ZERO)
    assert not m.fle(m.CANONICAL_NAN, m.INFINITY)
    assert not m.flt(bits(1.0), bits(1.0))
    assert m.is_negative(bits(-1.0))
    assert not m.is_negative(m.NEGATIVE_ZERO)
    assert not m.is_negative(0x80000001)


def test_against_numpy_single_precision():
    rng = np.random.default_rng(7)
    exponents = rng.integers(90, 165, size=(2, 3000))
    fractions = rng.integers(0, 1 << 23, size=(2, 3000))
    signs = rng.integers(0, 2, size=(2, 3000))
    patterns = (signs << 31) | (exponents << 23) | fractions
    a32 = patterns[0].astype(np.uint32).view(np.float32)
    b32 = patterns[1].astype(np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        references = {m.fmul: a32 * b32, m.fadd: a32 + b32, m.fsub: a32 - b32, m.fdiv: a32 / b32}
    for op, reference in references.items():
        expected = reference.view(np.uint32)
        for n in range(3000):
            if abs(reference[n]) < 2.0 ** -125:
                continue
            assert op(int(patterns[0][n]), int(patterns[1][n])) == int(expected[n])


# Reduction order

def test_sum6_tree():
    tiny = bits(2.0 ** -24)
    v = [bits(1.0), tiny, tiny, tiny, m.POSITIVE_ZERO, m.POSITIVE_ZERO]
    assert m.sum6(v) == 0x3F800001

    # a chain from the left rounds every step back to 1.0
    chain = v[0]
    for term in v[1:]:
        chain = m.fadd(chain, term)
    assert chain == bits(1.0)

    w = [tiny, tiny, bits(1.0), tiny, tiny, bits(-1.0)]
    assert m.sum6(w) == bits(1.5 * 2.0 ** -23)


def test_sum3_tree():
    tiny = bits(2.0 ** -24)
    assert m.sum3([tiny, tiny, bits(1.0)]) == 0x3F800001
    assert m.fadd(tiny, m.fadd(tiny, bits(1.0))) == bits(1.0)
    assert m.sum3([bits(1.0), tiny, tiny]) == bits(1.0)


def test_block_rows_read_upper_triangle():
    upper = [bits(float(n + 1)) for n in range(21)]
    unit = [m.POSITIVE_ZERO] * 6
    unit[0] = bits(1.0)
    assert m.block6_times(upper, unit) == [bits(1.0), bits(2.0), bits(3.0), bits(4.0), bits(5.0), bits(6.0)]
    unit = [m.POSITIVE_ZERO] * 6
    unit[5] = bits(1.0)
    assert m.block6_times(upper, unit) == [bits(6.0), bits(11.0), bits(15.0), bits(18.0), bits(20.0), bits(21.0)]
    upper3 = [bits(float(n + 1)) for n in range(6)]
    assert m.block3_times(upper3, [m.POSITIVE_ZERO, bits(1.0), m.POSITIVE_ZERO]) == [bits(2.0), bits(4.0), bits(5.0)]


def column_vectors(rows):
    return [[row] + [m.POSITIVE_ZERO] * 5 for row in rows]


def test_dot_interleave():
    tiny = bits(2.0 ** -24)
    rows = [bits(1.0)] + [tiny] * 7
    ones = column_vectors([bits(1.0)] * 8)

    # P0 = 1, P1 = P2 = P3 = 2^-23, so the merge gives 1 + 3 x 2^-23
    assert m.dot(column_vectors(rows), ones) == 0x3F800003

    chain = m.NEGATIVE_ZERO
    for row in rows:
        chain = m.fadd(chain, row)
    assert chain == bits(1.0)


def test_dot_starts_from_negative_zero():
    ones = [[bits(1.0)] * 6]
    assert m.dot([[m.NEGATIVE_ZERO] * 6], ones) == m.NEGATIVE_ZERO
    assert m.dot([[m.NEGATIVE_ZERO] * 5 + [m.POSITIVE_ZERO]], ones) == m.POSITIVE_ZERO
    assert m.dot(column_vectors([bits(-2.0)] * 5), column_vectors([bits(1.0)] * 5)) == bits(-10.0)


# Solve and stop rule

def binary32(values):
    patterns = np.asarray(values, dtype=np.float64).astype(np.float32).view(np.uint32)
    patterns = np.where((patterns & 0x7F800000) == 0, patterns & 0x80000000, patterns)
    return [int(p) for p in patterns.ravel()]


def upper(block):
    return binary32([block[r, c] for r in range(block.shape[0]) for c in range(r, block.shape[0])])


def make_window(seed=1, cameras=3, counts=(2, 3, 1, 4), tol=1e-4, cap=30):
    rng = np.random.default_rng(seed)
    camera_hessians = np.zeros((cameras, 6, 6)) + 0.1 * np.eye(6)
    landmark_hessians = np.zeros((len(counts), 3, 3)) + 0.1 * np.eye(3)
    couplings = []
    observations = []
    for j, count in enumerate(counts):
        for n in range(count):
            camera = int(rng.integers(cameras))
            jc = rng.normal(size=(2, 6))
            jl = rng.normal(size=(2, 3))
            camera_hessians[camera] += jc.T @ jc
            landmark_hessians[j] += jl.T @ jl
            couplings.append([binary32((jc.T @ jl)[r]) for r in range(6)])
            observations.append((camera, n == count - 1))
    return m.Window(
        tol=bits(tol),
        cap=cap,
        camera_blocks=[upper(block) for block in camera_hessians],
        camera_inverses=[upper(np.linalg.inv(block)) for block in camera_hessians],
        landmark_inverses=[upper(np.linalg.inv(block)) for block in landmark_hessians],
        couplings=couplings,
        rhs=[binary32(row) for row in rng.normal(size=(cameras, 6))],
        observations=observations,
    )


def changed(window, **changes):
    fields = dict(window.__dict__)
    fields.update(changes)
    return m.Window(**fields)


def scaled(window, factor):
    return [binary32(np.array([m.to_float(v) for v in row]) * factor) for row in window.rhs]


def dense(upper_patterns, size):
    return np.array([[m.to_float(upper_patterns[m.upper_index(size, r, c)]) for c in range(size)]
                     for r in range(size)])


def reduced_system(window):
    """S and b of the window in float64, read from its binary32 entries."""
    size = 6 * window.cameras
    s = np.zeros((size, size))
    for i in range(window.cameras):
        s[6 * i:6 * i + 6, 6 * i:6 * i + 6] = dense(window.camera_blocks[i], 6)
    for j, group in enumerate(m.landmark_groups(window.observations)):
        inverse = dense(window.landmark_inverses[j], 3)
        for o in group:
            for o2 in group:
                e = np.array([[m.to_float(v) for v in row] for row in window.couplings[o]])
                e2 = np.array([[m.to_float(v) for v in row] for row in window.couplings[o2]])
                i, i2 = window.observations[o][0], window.observations[o2][0]
                s[6 * i:6 * i + 6, 6 * i2:6 * i2 + 6] -= e @ inverse @ e2.T
    b = np.array([m.to_float(v) for row in window.rhs for v in row])
    return s, b


def solution(result):
    return np.array([m.to_float(v) for row in result.x for v in row])


def test_solve_matches_double_precision():
    window = make_window()
    result = m.solve(window)
    assert result.status == m.CONVERGED
    assert 2 <= result.iterations < 30
    s, b = reduced_system(window)
    x64 = np.linalg.solve(s, b)
    x = solution(result)
    assert np.linalg.norm(x - x64) <= 1e-3 * np.linalg.norm(x64)
    assert np.linalg.norm(b - s @ x) <= 1e-3 * np.linalg.norm(b)


def test_zero_rhs_converges_at_once():
    window = make_window()
    result = m.solve(changed(window, rhs=[[m.POSITIVE_ZERO] * 6 for _ in window.rhs]))
    assert (result.status, result.iterations) == (m.CONVERGED, 0)
    assert m.is_zero(result.delta_0) and result.delta == result.delta_0
    assert all(v == m.POSITIVE_ZERO for row in result.x for v in row)


def test_tiny_rhs_flushes_delta():
    window = make_window()
    rhs = scaled(window, 2.0 ** -70)
    assert all(not m.is_zero(v) for row in rhs for v in row)
    result = m.solve(changed(window, rhs=rhs))
    assert (result.status, result.iterations) == (m.CONVERGED, 0)
    assert m.is_zero(result.delta_0)


def test_zero_tolerance_runs_to_cap():
    # b scaled by 2^48 keeps delta' above the floor for all 50 iterations
    window = make_window()
    result = m.solve(changed(window, tol=m.POSITIVE_ZERO, cap=50, rhs=scaled(window, 2.0 ** 48)))
    assert (result.status, result.iterations) == (m.ITERATION_CAP, 50)
    assert m.exponent_field(result.delta) >= m.DELTA_FLOOR_EXPONENT


def test_zero_tolerance_ends_at_floor():
    # at unit scale delta' decays by about a decade an iteration until it passes 2^-100
    window = changed(make_window(), tol=m.POSITIVE_ZERO, cap=50)
    result = m.solve(window)
    assert result.status == m.PRECISION_LIMIT
    assert 1 <= result.iterations < 50
    assert m.exponent_field(result.delta) < m.DELTA_FLOOR_EXPONENT
    assert not m.is_zero(result.delta)

    # one iteration fewer stops at the cap above the floor, and the x there is close
    before = m.solve(changed(window, cap=result.iterations - 1))
    assert before.status == m.ITERATION_CAP
    assert m.exponent_field(before.delta) >= m.DELTA_FLOOR_EXPONENT
    s, b = reduced_system(window)
    exact = np.linalg.solve(s, b)
    assert np.linalg.norm(solution(result) - exact) <= 1e-5 * np.linalg.norm(exact)

    # the floor comes before the cap
    capped = m.solve(changed(window, cap=result.iterations))
    assert capped.status == m.PRECISION_LIMIT
    assert (capped.x, capped.delta) == (result.x, result.delta)


def test_floor_keeps_converged_solution():
    # C = 1, L = 2, O = 3 at unit scale: with no floor, delta' falls to about 1e-37 and
    # then grows until it overflows in iteration 164
    def patterns(text):
        return [int(word, 16) for word in text.split()]

    window = m.Window(
        tol=m.POSITIVE_ZERO,
        cap=65535,
        camera_blocks=[patterns("400cd7f7 3e02da25 3f0dd57c bf4fe242 be0d4fa6 bfc4a411 404227d4 3f074d53 "
                                "3fa9024c be78978a c021fa71 40c3ea26 bd8e19bf bfdb939e beef5b7c 407cf15c "
                                "bf20ccf4 c044d08c 41286a02 3f196ea6 41273841")],
        camera_inverses=[patterns("3f33ffca 3c2b130e bd362497 3e936f57 3c0e466d 3e40a417 3ee0f5d8 bd0eeeca "
                                  "bda77d28 bba3d6ce 3da928f4 3e360c68 3b907fce 3ce79268 bbf11cf7 3eeedc47 "
                                  "3caf5e4b 3e229376 3dce6690 3af26e2e 3e422b67")],
        landmark_inverses=[patterns("3eded5e5 bda753b0 bcc36ee0 3e6cf710 bda42ab6 3df636ed"),
                           patterns("3ee1803f bcc7bac2 be2a37c5 3f0e0800 bec45336 3f21c77e")],
        couplings=[
            [patterns(row) for row in ("bf7155e3 bdc07ad3 3ccbf071", "3f0f8285 3f1d9511 3eab6b54",
                                       "bfc1bb08 bfdca50c bf714c42", "3f4d9e39 be672fff be595b0a",
                                       "3e866c39 400364a8 3fa12c8c", "3f7e5cc9 3ea91fdc 3df21fa7")],
            [patterns(row) for row in ("3e3fb57d 3f982457 3fb3cf23", "3e1094fe 3edead34 3fb27a3b",
                                       "3e690623 bf32bb71 4050cf8c", "be013144 be2c7c39 bfb3eed4",
                                       "bec9cc78 c0381fe6 c02bdf8e", "bd803c1a c0023a77 3f37e81c")],
            [patterns(row) for row in ("bdf6a181 be4891ec be49fa19", "bfa10181 bff2eb9c bff7a7e4",
                                       "bf3486fa bf80fbb8 bf84bd62", "bfe153e9 bfbd7761 bfdb1c59",
                                       "bf9490f5 3fc9e8c6 3f846117", "40530ab3 404df536 40655d0e")],
        ],
        rhs=[patterns("3ba1e2c5 be8cf12b bea9f2f1 3ec3f545 bfe241b7 beceed12")],
        observations=[(0, False), (0, True), (0, True)],
    )
    result = m.solve(window)
    assert (result.status, result.iterations) == (m.PRECISION_LIMIT, 12)
    assert result.delta_0 == 0x3EE4904D
    assert result.x == [patterns("3d0e076f be1fbcf6 be8d2f1e 3dad67de be6bb8af bdbb1815")]


def test_delta_floor_order():
    floor = (m.DELTA_FLOOR_EXPONENT << 23)
    below = floor - 1
    # delta_0 is never held to the floor
    assert m.check_delta(below, m.POSITIVE_ZERO, 0, 5) is None
    # a delta' exactly at 2^-100 goes on, one ulp below stops
    assert m.check_delta(floor, m.POSITIVE_ZERO, 1, 5) is None
    assert m.check_delta(below, m.POSITIVE_ZERO, 1, 5) == m.PRECISION_LIMIT
    # the threshold comes first, then the floor, then the cap
    assert m.check_delta(below, below, 3, 5) == m.CONVERGED
    assert m.check_delta(m.POSITIVE_ZERO, m.POSITIVE_ZERO, 3, 5) == m.CONVERGED
    assert m.check_delta(below, m.POSITIVE_ZERO, 5, 5) == m.PRECISION_LIMIT
    assert m.check_delta(floor, m.POSITIVE_ZERO, 5, 5) == m.ITERATION_CAP
    assert m.check_delta(bits(-1.0) & 0xFF800000 | 0x00100000, m.POSITIVE_ZERO, 1, 5) == m.BREAKDOWN


def test_threshold_above_floor_keeps_results():
    # with the threshold at or above 2^-100 the floor never decides
    for seed, tol, scale in ((1, 1e-4, 1.0), (2, 1e-6, 2.0 ** -20), (3, 2.0 ** -40, 1.0), (4, 1e-3, 2.0 ** -40)):
        window = make_window(seed=seed, tol=tol, cap=200)
        window = changed(window, rhs=scaled(window, scale))
        result = m.solve(window)
        threshold = m.fmul(m.fmul(window.tol, window.tol), result.delta_0)
        assert m.exponent_field(threshold) >= m.DELTA_FLOOR_EXPONENT
        saved = m.DELTA_FLOOR_EXPONENT
        try:
            m.DELTA_FLOOR_EXPONENT = 0
            unfloored = m.solve(window)
        finally:
            m.DELTA_FLOOR_EXPONENT = saved
        assert result == unfloored
        assert result.status == m.CONVERGED


def test_cap_zero_returns_zero_solution():
    result = m.solve(changed(make_window(), cap=0))
    assert (result.status, result.iterations) == (m.ITERATION_CAP, 0)
    assert result.delta == result.delta_0
    assert all(v == m.POSITIVE_ZERO for row in result.x for v in row)


def test_cap_one_stops_after_first_iteration():
    result = m.solve(changed(make_window(), cap=1))
    assert (result.status, result.iterations) == (m.ITERATION_CAP, 1)
    assert m.flt(result.delta, result.delta_0)
    assert any(not m.is_zero(v) for row in result.x for v in row)


def test_negative_delta_is_breakdown():
    window = make_window(cameras=1, counts=(1,), tol=0.001)
    inverse = [bits(-1.0)] + window.camera_inverses[0][1:]
    result = m.solve(changed(window, camera_inverses=[inverse], rhs=[[bits(1.0)] + [m.POSITIVE_ZERO] * 5]))
    assert (result.status, result.iterations) == (m.BREAKDOWN, 0)
    assert result.delta_0 == bits(-1.0) and result.delta == bits(-1.0)


def test_curvature_checks():
    window = make_window(cameras=2, counts=(1, 1))
    identity = upper(np.eye(6))
    no_coupling = [[[m.POSITIVE_ZERO] * 3 for _ in range(6)] for _ in window.couplings]

    zero = changed(window, camera_blocks=[[m.POSITIVE_ZERO] * 21] * 2, couplings=no_coupling)
    result = m.solve(zero)
    assert (result.status, result.iterations) == (m.ZERO_CURVATURE, 0)
    assert all(v == m.POSITIVE_ZERO for row in result.x for v in row)

    negative = changed(window, camera_blocks=[upper(-np.eye(6))] * 2, camera_inverses=[identity] * 2,
                       couplings=no_coupling)
    result = m.solve(negative)
    assert (result.status, result.iterations) == (m.BREAKDOWN, 0)
    assert not m.is_negative(result.delta)


def test_zero_curvature_code_follows_iteration_count():
    for pq in (m.POSITIVE_ZERO, m.NEGATIVE_ZERO, 0x00400000, 0x80000001):
        assert m.check_curvature(pq, 0) == m.ZERO_CURVATURE
        assert m.check_curvature(pq, 1) == m.PRECISION_LIMIT
        assert m.check_curvature(pq, 700) == m.PRECISION_LIMIT
    assert m.check_curvature(bits(-1.0), 5) == m.BREAKDOWN
    assert m.check_curvature(m.CANONICAL_NAN, 5) == m.NOT_FINITE
    assert m.check_curvature(bits(1.0), 5) is None
    assert m.STATUS_NAMES[m.PRECISION_LIMIT] == "PRECISION_LIMIT"


def test_flushed_curvature_after_first_iteration():
    # one update leaves only r[1] = 2^-48, so delta' = 2^-96 stays above the floor, while
    # p . q of the second direction (2^-96 x 2^-40) flushes
    window = decoupled(np.diag([1.0, 2.0 ** -40, 1, 1, 1, 1]), np.eye(6), [1.0, 2.0 ** -48, 0, 0, 0, 0])
    result = m.solve(changed(window, tol=m.POSITIVE_ZERO))
    assert (result.status, result.iterations) == (m.PRECISION_LIMIT, 1)
    assert m.exponent_field(result.delta) >= m.DELTA_FLOOR_EXPONENT
    assert result.x == m.solve(changed(window, tol=m.POSITIVE_ZERO, cap=1)).x
    assert result.x[0][0] == bits(1.0)
    status = m.result_beats(result)[-1][1]
    assert field(status, 3, 0) == 6 and field(status, 31, 16) == 1


def test_overflowing_delta_is_not_finite():
    window = make_window()
    result = m.solve(changed(window, rhs=scaled(window, 2.0 ** 100)))
    assert (result.status, result.iterations) == (m.NOT_FINITE, 0)
    assert not m.is_finite(result.delta_0)


def decoupled(camera_block, camera_inverse, rhs):
    window = make_window(cameras=1, counts=(1,), tol=0.001)
    return changed(window, camera_blocks=[upper(camera_block)], camera_inverses=[upper(camera_inverse)],
                   couplings=[[[m.POSITIVE_ZERO] * 3 for _ in range(6)]], rhs=[binary32(rhs)])


def test_overflowing_step_sizes_are_not_finite():
    alpha = decoupled(2.0 ** -120 * np.eye(6), 2.0 ** -10 * np.eye(6), [2.0 ** 20] * 6)
    result = m.solve(alpha)
    assert (result.status, result.iterations) == (m.NOT_FINITE, 0)
    assert m.is_finite(result.delta_0)

    beta = decoupled(np.diag([2.0 ** -70, 2.0 ** 62, 1, 1, 1, 1]), 2.0 ** -10 * np.eye(6),
                     [1.0, 2.0 ** -66, 0, 0, 0, 0])
    result = m.solve(beta)
    assert (result.status, result.iterations) == (m.NOT_FINITE, 1)
    assert m.is_finite(result.delta)
    assert m.to_float(result.delta) / m.to_float(result.delta_0) >= 2.0 ** 128


def test_x_update_flushes_and_overflows():
    low = m.solve(decoupled(6.0 * np.eye(6), np.eye(6), [1.0] * 5 + [1.9 * 2.0 ** -126]))
    assert (low.status, low.iterations) == (m.CONVERGED, 1)
    assert low.x[0][5] == m.POSITIVE_ZERO
    assert all(v == bits(1.0 / 6.0) for v in low.x[0][:5])

    high = m.solve(decoupled(2.0 ** -120 * np.eye(6), np.eye(6), [2.0 ** 10] * 6))
    assert (high.status, high.iterations) == (m.CONVERGED, 1)
    assert all(v == m.INFINITY for v in high.x[0])


# Packets

def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def marked_window():
    """Two cameras, three landmarks and six observations with entries that name their place."""
    return m.Window(
        tol=bits(0.25),
        cap=1234,
        camera_blocks=[[0x41000000 | i << 8 | n for n in range(21)] for i in range(2)],
        camera_inverses=[[0x42000000 | i << 8 | n for n in range(21)] for i in range(2)],
        landmark_inverses=[[0x43000000 | j << 8 | n for n in range(6)] for j in range(3)],
        couplings=[[[0x44000000 | o << 8 | r << 4 | k for k in range(3)] for r in range(6)] for o in range(6)],
        rhs=[[0x45000000 | i << 8 | n for n in range(6)] for i in range(2)],
        observations=[(0, False), (1, True), (1, False), (0, True), (0, False), (1, True)],
    )


def test_packet_lengths_and_last_flags():
    window = marked_window()
    packets = m.load_packets(window)
    assert [len(p) for p in packets] == [1, 1 + 18, 1 + 3, 1 + 12, 1 + 2, 1 + 2, 1]
    assert [p[0][1] & 0xFF for p in packets[1:]] == [2, 3, 4, 5, 6, 7]
    for p in packets:
        assert [last for last, data in p] == [False] * (len(p) - 1) + [True]


def test_full_window_beat_count():
    zero = [m.POSITIVE_ZERO]
    window = m.Window(m.POSITIVE_ZERO, 0, [zero * 21] * 32, [zero * 21] * 32, [zero * 6] * 256,
                      [[zero * 3] * 6] * 1024, [zero * 6] * 32, [(0, True)] * 1024)
    assert len(m.load_beats(window)) == 3047


def test_configuration_fields():
    header = m.load_packets(marked_window())[0][0][1]
    assert field(header, 7, 0) == 0x01
    assert field(header, 23, 16) == 2
    assert field(header, 40, 32) == 3
    assert field(header, 58, 48) == 6
    assert field(header, 79, 64) == 1234
    assert field(header, 127, 96) == bits(0.25)
    assert header >> 128 == 0


def test_payload_layouts():
    packets = m.load_packets(marked_window())
    coupling = [data for last, data in packets[1][1:]]
    landmarks = [data for last, data in packets[2][1:]]
    cameras = [data for last, data in packets[3][1:]]
    rhs = [data for last, data in packets[4][1:]]
    entries = [data for last, data in packets[5][1:]]

    # E_5[4][2]: word 1, triad 2, float 6 x 1 + 4 = 10, so part 1 float 2 of beat 9 + 6 + 1
    assert field(coupling[16], 95, 64) == 0x44000542
    # E_0[0][0] opens the first beat, E_3[5][1] closes triad 1 of word 0
    assert field(coupling[0], 31, 0) == 0x44000000
    assert field(coupling[5], 255, 224) == 0x44000351
    # observations 6 and 7 do not exist and are sent as zeros
    assert field(coupling[10], 255, 128) == 0
    assert coupling[11] == 0

    # c12 of landmark 2 is float 4
    assert field(landmarks[2], 159, 128) == 0x43000204
    assert field(landmarks[2], 255, 192) == 0

    # B_1 (1,1) is float 6 of beat 6, M_1^-1 (5,5) is float 20, part 2 float 4 of beat 11
    assert field(cameras[6], 223, 192) == 0x41000106
    assert field(cameras[11], 159, 128) == 0x42000114
    assert field(cameras[11], 255, 160) == 0

    assert field(rhs[1], 191, 160) == 0x45000105

    # entry 5 is beat 1, bits 15:8, camera 1 with its flag
    assert field(entries[0], 31, 0) == 0x80018100
    assert field(entries[1], 15, 0) == 0x8100
    assert field(entries[1], 255, 16) == 0


def test_result_beats():
    x = [[bits(float(6 * i + n)) for n in range(6)] for i in range(3)]
    result = m.Result(x, m.ITERATION_CAP, 700, bits(2.0), bits(0.5))
    beats = m.result_beats(result)
    assert [last for last, data in beats] == [False, False, True, True]
    solution = beats[2][1]
    assert field(solution, 191, 160) == bits(17.0)
    assert field(solution, 247, 240) == 2
    assert field(solution, 255, 248) == 0x01
    assert field(solution, 239, 192) == 0
    status = beats[3][1]
    assert field(status, 3, 0) == 1
    assert field(status, 31, 16) == 700
    assert field(status, 63, 32) == bits(2.0)
    assert field(status, 95, 64) == bits(0.5)
    assert field(status, 247, 96) == 0
    assert field(status, 255, 248) == 0x02


def test_beat_line():
    assert m.beat_line(True, 0xAB) == "1" + "0" * 62 + "ab"
    assert len(m.beat_line(False, (1 << 256) - 1)) == 65


# Load port

def results_of(beats):
    return [(last, data & 0xF) for last, data in m.run_stream(beats)]


def test_stream_round_trip():
    window = make_window()
    beats = m.load_beats(window)
    port = m.LoadPort()
    for last, data in beats[:-1]:
        port.accept(last, data)
    assert port.window() == window
    assert m.run_stream(beats) == m.result_beats(m.solve(window))


def test_start_checks():
    window = make_window()
    observations = window.observations
    config_error = [(True, m.CONFIG_ERROR)]

    no_final_flag = observations[:-1] + [(observations[-1][0], False)]
    assert results_of(m.load_beats(changed(window, observations=no_final_flag))) == config_error

    extra = [(camera, True) for camera, last in observations]
    assert results_of(m.load_beats(changed(window, observations=extra))) == config_error

    out_of_range = [(window.cameras, observations[0][1])] + observations[1:]
    assert results_of(m.load_beats(changed(window, observations=out_of_range))) == config_error


def test_packet_errors():
    window = make_window()
    packets = m.load_packets(window)
    good = m.run_stream(m.load_beats(window))
    config_error = [(True, m.CONFIG_ERROR)]

    def stream(packet_list):
        return [beat for p in packet_list for beat in p]

    short = list(packets)
    short[1] = m.packet(m.COUPLING, m.coupling_payload(window)[:-1])
    assert results_of(stream(short)) == config_error

    unknown = packets[:3] + [m.packet(0x09, [0])] + packets[3:]
    assert results_of(stream(unknown)) == config_error

    assert results_of(stream(packets[1:])) == config_error

    missing = packets[:4] + packets[5:]
    assert results_of(stream(missing)) == config_error

    # a second configuration clears the earlier packet error
    assert m.run_stream(stream([m.packet(0x09, [])] + packets)) == good

    # a repeated data packet and a later window from a fresh configuration
    repeated = packets[:2] + packets[1:]
    assert m.run_stream(stream(repeated) + stream(packets)) == good + good

    # a start packet closes the window
    assert results_of(stream(packets) + stream(packets[1:])) == results_of(stream(packets)) + config_error


def test_configuration_checks():
    window = make_window()
    packets = m.load_packets(window)

    def with_tol(tol):
        header = m.configuration_header(window.cameras, window.landmarks, window.observation_count,
                                        window.cap, tol)
        return [beat for p in [m.packet(header, [])] + packets[1:] for beat in p]

    for tol in (bits(1.0), bits(-0.5), m.CANONICAL_NAN, m.INFINITY):
        assert results_of(with_tol(tol)) == [(True, m.CONFIG_ERROR)]
    assert results_of(with_tol(m.NEGATIVE_ZERO))[-1][1] != m.CONFIG_ERROR

    too_many_cameras = make_window(cameras=33, counts=(1,))
    assert results_of(m.load_beats(too_many_cameras)) == [(True, m.CONFIG_ERROR)]


# Check field

def status_word(beats):
    """Bits 15:0 of the last status beat of a stream."""
    last, data = m.run_stream(beats)[-1]
    assert last and field(data, 255, 248) == 0x02
    return field(data, 15, 0)


def stream(packet_list):
    return [beat for p in packet_list for beat in p]


def test_check_field_position():
    assert m.check_field(4) == 0x001
    assert m.check_field(12) == 0x100
    beat = m.status_beat(m.CONFIG_ERROR, checks=m.check_field(5, 9))
    assert field(beat, 15, 0) == 0x0222
    assert field(beat, 247, 16) == 0


def test_each_missing_packet_sets_its_bit():
    packets = m.load_packets(make_window())
    for position, bit in zip(range(1, 6), range(6, 11)):
        assert status_word(stream(packets[:position] + packets[position + 1:])) == 0x0002 | 1 << bit
    # a window without its right-hand side
    assert status_word(stream(packets[:4] + packets[5:])) == 0x0202


def test_camera_index_example():
    window = make_window(cameras=16, counts=(2, 1, 3))
    observations = [(20, window.observations[0][1])] + window.observations[1:]
    assert status_word(m.load_beats(changed(window, observations=observations))) == 0x1002


def test_list_flag_faults():
    window = make_window()
    observations = window.observations
    no_final_flag = observations[:-1] + [(observations[-1][0], False)]
    extra = [(camera, True) for camera, last in observations]
    for faulty in (no_final_flag, extra):
        assert status_word(m.load_beats(changed(window, observations=faulty))) == 0x0802
    both = [(window.cameras + 3, True)] + observations[1:]
    assert status_word(m.load_beats(changed(window, observations=both))) == 0x1802


def test_entries_past_the_count_are_ignored():
    window = make_window(counts=(2, 3, 1, 3))
    packets = m.load_packets(window)
    assert window.observation_count % 4 == 1
    payload = m.observation_payload(window)
    payload[-1] |= m.list_entry(127, True) << 8 | m.list_entry(100, False) << 16
    packets[5] = m.packet(m.OBSERVATION_LIST, payload)
    assert m.run_stream(stream(packets)) == m.run_stream(m.load_beats(window))


def test_without_configuration():
    packets = m.load_packets(make_window())
    assert status_word(stream(packets[6:])) == 0x07D2
    # data packets before any configuration are packet errors and count for nothing
    assert status_word(stream(packets[1:])) == 0x07F2
    # a start packet forgets the configuration and the packets of its window
    assert status_word(stream(packets) + stream(packets[6:])) == 0x07D2


def test_configuration_out_of_range_alone():
    window = make_window()
    packets = m.load_packets(window)
    for tol in (m.ONE, m.CANONICAL_NAN, 0xBF000000):
        header = m.configuration_header(window.cameras, window.landmarks, window.observation_count,
                                        window.cap, tol)
        assert status_word(stream([m.packet(header, [])] + packets[1:])) == 0x0012


def test_packet_error_alone():
    window = make_window()
    packets = m.load_packets(window)
    assert status_word(stream(packets[:3] + [m.packet(0x09, [0])] + packets[3:])) == 0x0022

    # a right-hand side one beat too long, then a good copy
    long_rhs = m.packet(m.RIGHT_HAND_SIDE, m.rhs_payload(window) + [0])
    assert status_word(stream(packets[:4] + [long_rhs] + packets[4:])) == 0x0022

    # a short coupling packet is not received
    short = m.packet(m.COUPLING, m.coupling_payload(window)[:-1])
    assert status_word(stream(packets[:1] + [short] + packets[2:])) == 0x0062

    # a later configuration clears the error
    assert m.run_stream(stream([m.packet(0x09, [])] + packets)) == m.run_stream(stream(packets))


def test_list_judged_by_last_written_copy():
    window = make_window()
    packets = m.load_packets(window)
    payload = m.observation_payload(window)

    # a later copy that ends early sets bit 11 beside the packet error
    short = m.packet(m.OBSERVATION_LIST, payload[:-1])
    assert status_word(stream(packets[:6] + [short] + packets[6:])) == 0x0822

    # a short copy alone leaves the list missing, and bits 11 and 12 are not judged
    bad = list(payload)
    bad[0] |= 0x7F
    assert status_word(stream(packets[:5] + [m.packet(m.OBSERVATION_LIST, bad[:-1])] + packets[6:])) == 0x0422

    # a long copy is written up to the list length, and the good copy after it decides
    long_list = m.packet(m.OBSERVATION_LIST, bad + [0xFF])
    assert status_word(stream(packets[:5] + [long_list] + packets[5:])) == 0x0022
    assert status_word(stream(packets[:6] + [long_list] + packets[6:])) == 0x1022


def test_several_checks_together():
    window = make_window()
    packets = m.load_packets(window)
    header = m.configuration_header(window.cameras, window.landmarks, window.observation_count,
                                    window.cap, m.CANONICAL_NAN)
    short_cameras = m.packet(m.CAMERA_BLOCKS, m.camera_payload(window)[:-1])
    beats = stream([m.packet(header, []), short_cameras] + packets[4:])
    assert status_word(beats) == 0x01F2


def test_check_field_zero_on_other_codes():
    window = make_window()
    for variant in (window, changed(window, cap=0), changed(window, tol=m.POSITIVE_ZERO, cap=50)):
        status = m.run_stream(m.load_beats(variant))[-1][1]
        assert field(status, 3, 0) != m.CONFIG_ERROR
        assert field(status, 15, 4) == 0

if __name__ == "__main__":
    try:
        import pytest
    except ImportError:
        pytest = None
    if pytest is not None:
        sys.exit(pytest.main([__file__, "-q"]))
    passed = 0
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception as error:
                failed += 1
                print("FAILED %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
