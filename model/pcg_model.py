"""Bit-exact reference model of the Khojak-PCG solver and of its packets."""

import math
import struct
from collections import Counter
from dataclasses import dataclass


# Status codes

CONVERGED = 0
ITERATION_CAP = 1
CONFIG_ERROR = 2
NOT_FINITE = 3
ZERO_CURVATURE = 4
BREAKDOWN = 5
PRECISION_LIMIT = 6

STATUS_NAMES = {
    CONVERGED: "CONVERGED",
    ITERATION_CAP: "ITERATION_CAP",
    CONFIG_ERROR: "CONFIG_ERROR",
    NOT_FINITE: "NOT_FINITE",
    ZERO_CURVATURE: "ZERO_CURVATURE",
    BREAKDOWN: "BREAKDOWN",
    PRECISION_LIMIT: "PRECISION_LIMIT",
}


# Binary32 patterns

SIGN_BIT = 0x80000000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
INFINITY = 0x7F800000
CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000

SMALLEST_NORMAL = 2.0 ** -126

# delta' below 2^-100 ends the solve with PRECISION_LIMIT
DELTA_FLOOR_EXPONENT = 27
OVERFLOW_LIMIT = 2.0 ** 128

_pattern = struct.Struct("<I")
_single = struct.Struct("<f")

operation_count = Counter()


def exponent_field(a):
    return (a >> 23) & 0xFF


def is_nan(a):
    return exponent_field(a) == 0xFF and (a & 0x7FFFFF) != 0


def is_infinite(a):
    return (a & 0x7FFFFFFF) == INFINITY


def is_finite(a):
    return exponent_field(a) != 0xFF


def is_zero(a):
    """True for both zeros and for every subnormal, which counts as a zero."""
    return exponent_field(a) == 0


def is_negative(a):
    """Sign set and magnitude not zero (NaN excluded)."""
    return (a & SIGN_BIT) != 0 and not is_zero(a) and not is_nan(a)


def flush(a):
    if is_zero(a):
        return a & SIGN_BIT
    return a


def to_float(a):
    """Value of a non-NaN pattern as a Python float, subnormals read as signed zeros."""
    return _single.unpack(_pattern.pack(flush(a)))[0]


def from_float(value):
    """Pattern of a Python float that is exactly representable in binary32."""
    return _pattern.unpack(_single.pack(value))[0]


# Every operation is first done in binary64, which is exact for a product and
# correctly rounded for a sum or quotient. Rounding that result again to 24 bits
# gives the same bits as one rounding of the exact result, because 53 >= 2 x 24 + 2.
def round_to_binary32(value):
    """Round a finite Python float to a 24-bit significand, then flush or overflow."""
    sign = SIGN_BIT if math.copysign(1.0, value) < 0 else 0
    if value == 0.0:
        return sign
    mantissa, exponent = math.frexp(abs(value))
    # round() on a float is round-half-even and exact
    significand = round(mantissa * (1 << 24))
    magnitude = math.ldexp(significand, exponent - 24)
    if magnitude < SMALLEST_NORMAL:
        return sign
    if magnitude >= OVERFLOW_LIMIT:
        return sign | INFINITY
    return sign | from_float(magnitude)


def fmul(a, b):
    operation_count["multiply"] += 1
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    sign = (a ^ b) & SIGN_BIT
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return sign | INFINITY
    if is_zero(a) or is_zero(b):
        return sign
    return round_to_binary32(to_float(a) * to_float(b))


def fadd(a, b):
    operation_count["add"] += 1
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinite(a) and is_infinite(b):
        if (a ^ b) & SIGN_BIT:
            return CANONICAL_NAN
        return a
    if is_infinite(a):
        return a
    if is_infinite(b):
        return b
    if is_zero(a) and is_zero(b):
        return a & b & SIGN_BIT
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    total = to_float(a) + to_float(b)
    if total == 0.0:
        return POSITIVE_ZERO
    return round_to_binary32(total)


def fsub(a, b):
    return fadd(a, b ^ SIGN_BIT)


def fdiv(a, b):
    operation_count["divide"] += 1
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinite(a) and is_infinite(b):
        return CANONICAL_NAN
    if is_zero(a) and is_zero(b):
        return CANONICAL_NAN
    sign = (a ^ b) & SIGN_BIT
    if is_infinite(a) or is_zero(b):
        return sign | INFINITY
    if is_zero(a) or is_infinite(b):
        return sign
    return round_to_binary32(to_float(a) / to_float(b))


def fle(a, b):
    """a <= b; false when either is a NaN, and -0 equals +0."""
    if is_nan(a) or is_nan(b):
        return False
    return to_float(a) <= to_float(b)


def flt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return to_float(a) < to_float(b)


# Reduction order

def sum6(v):
    return fadd(fadd(fadd(v[0], v[1]), fadd(v[2], v[3])), fadd(v[4], v[5]))


def sum3(v):
    return fadd(fadd(v[0], v[1]), v[2])


def dot(u, v):
    partial = [NEGATIVE_ZERO] * 4
    for camera in range(len(u)):
        row = sum6([fmul(u[camera][c], v[camera][c]) for c in range(6)])
        partial[camera % 4] = fadd(partial[camera % 4], row)
    return fadd(fadd(partial[0], partial[1]), fadd(partial[2], partial[3]))


# Symmetric blocks stored as upper triangles

def upper_index(size, row, column):
    if row > column:
        row, column = column, row
    return size * row - row * (row - 1) // 2 + column - row


def block6_times(upper, vector):
    return [sum6([fmul(upper[upper_index(6, r, c)], vector[c]) for c in range(6)]) for r in range(6)]


def block3_times(upper, vector):
    return [sum3([fmul(upper[upper_index(3, r, c)], vector[c]) for c in range(3)]) for r in range(3)]


# Window and result

@dataclass
class Window:
    tol: int
    cap: int
    camera_blocks: list
    camera_inverses: list
    landmark_inverses: list
    couplings: list
    rhs: list
    observations: list

    @property
    def cameras(self):
        return len(self.camera_blocks)

    @property
    def landmarks(self):
        return len(self.landmark_inverses)

    @property
    def observation_count(self):
        return len(self.observations)


@dataclass
class Result:
    x: list
    status: int
    iterations: int
    delta_0: int
    delta: int


def landmark_groups(observations):
    """Observation numbers of each landmark, split after every flagged entry."""
    groups = []
    current = []
    for number, (camera, last) in enumerate(observations):
        current.append(number)
        if last:
            groups.append(current)
            current = []
    return groups


# Solve steps

def precondition(window, r):
    return [block6_times(window.camera_inverses[i], r[i]) for i in range(window.cameras)]


def direction(z, p, beta, n):
    if n == 1:
        return [list(z_i) for z_i in z]
    return [[fadd(z[i][k], fmul(beta, p[i][k])) for k in range(6)] for i in range(len(z))]


def camera_product(window, p):
    return [block6_times(window.camera_blocks[i], p[i]) for i in range(window.cameras)]


def landmark_pass(window, p, q):
    for j, group in enumerate(landmark_groups(window.observations)):

        # gather
        t = [NEGATIVE_ZERO] * 3
        for o in group:
            coupling = window.couplings[o]
            p_camera = p[window.observations[o][0]]
            for k in range(3):
                g = sum6([fmul(coupling[r][k], p_camera[r]) for r in range(6)])
                t[k] = fadd(t[k], g)

        # inverse
        u = block3_times(window.landmark_inverses[j], t)

        # scatter
        for o in group:
            coupling = window.couplings[o]
            q_camera = q[window.observations[o][0]]
            for r in range(6):
                w = sum3([fmul(coupling[r][k], u[k]) for k in range(3)])
                q_camera[r] = fsub(q_camera[r], w)


def check_curvature(pq, n):
    if not is_finite(pq):
        return NOT_FINITE
    if is_zero(pq):
        return PRECISION_LIMIT if n > 0 else ZERO_CURVATURE
    if is_negative(pq):
        return BREAKDOWN
    return None


def check_delta(delta, threshold, n, cap):
    if not is_finite(delta):
        return NOT_FINITE
    if is_negative(delta):
        return BREAKDOWN
    if fle(delta, threshold):
        return CONVERGED
    if n > 0 and exponent_field(delta) < DELTA_FLOOR_EXPONENT:
        return PRECISION_LIMIT
    if n == cap:
        return ITERATION_CAP
    return None


def solve(window):
    cameras = window.cameras

    # setup
    x = [[POSITIVE_ZERO] * 6 for _ in range(cameras)]
    r = [list(b_i) for b_i in window.rhs]
    z = precondition(window, r)
    delta_0 = dot(r, z)
    delta = delta_0
    n = 0
    if not is_finite(delta_0):
        return Result(x, NOT_FINITE, n, delta_0, delta)
    if is_negative(delta_0):
        return Result(x, BREAKDOWN, n, delta_0, delta)
    threshold = fmul(fmul(window.tol, window.tol), delta_0)
    status = check_delta(delta_0, threshold, n, window.cap)

    p = None
    beta = None
    while status is None:
        step = n + 1
        p = direction(z, p, beta, step)
        q = camera_product(window, p)
        landmark_pass(window, p, q)

        # curvature
        pq = dot(p, q)
        status = check_curvature(pq, n)
        if status is not None:
            break
        alpha = fdiv(delta, pq)
        if not is_finite(alpha):
            status = NOT_FINITE
            break

        # update
        for i in range(cameras):
            for k in range(6):
                x[i][k] = fadd(x[i][k], fmul(alpha, p[i][k]))
                r[i][k] = fsub(r[i][k], fmul(alpha, q[i][k]))
        z = precondition(window, r)
        delta_next = dot(r, z)
        n = step

        # stop rule
        status = check_delta(delta_next, threshold, n, window.cap)
        if status is None:
            beta = fdiv(delta_next, delta)
            if not is_finite(beta):
                status = NOT_FINITE
        delta = delta_next

    return Result(x, status, n, delta_0, delta)


# Load packets

CONFIGURATION = 0x01
COUPLING = 0x02
LANDMARK_INVERSES = 0x03
CAMERA_BLOCKS = 0x04
RIGHT_HAND_SIDE = 0x05
OBSERVATION_LIST = 0x06
START = 0x07

DATA_PACKETS = (COUPLING, LANDMARK_INVERSES, CAMERA_BLOCKS, RIGHT_HAND_SIDE, OBSERVATION_LIST)
IGNORED = -1

MASK_256 = (1 << 256) - 1


def pack_floats(values):
    word = 0
    for n, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * n)
    return word


def unpack_floats(word, count):
    return [(word >> (32 * n)) & 0xFFFFFFFF for n in range(count)]


def split_parts(word):
    return [(word >> (256 * s)) & MASK_256 for s in range(3)]


def packet(header, payload):
    """Beats of one packet as (ld_last, ld_data) pairs."""
    beats = [header] + list(payload)
    return [(n == len(beats) - 1, data) for n, data in enumerate(beats)]


def configuration_header(cameras, landmarks, observations, cap, tol):
    return (CONFIGURATION
            | (cameras & 0xFF) << 16
            | (landmarks & 0x1FF) << 32
            | (observations & 0x7FF) << 48
            | (cap & 0xFFFF) << 64
            | (tol & 0xFFFFFFFF) << 96)


def words(count):
    return (count + 3) // 4


def coupling_payload(window):
    beats = []
    for a in range(words(window.observation_count)):
        for k in range(3):
            column = [POSITIVE_ZERO] * 24
            for h in range(4):
                o = 4 * a + h
                if o < window.observation_count:
                    for r in range(6):
                        column[6 * h + r] = window.couplings[o][r][k]
            beats += split_parts(pack_floats(column))
    return beats


def landmark_payload(window):
    return [pack_floats(c) for c in window.landmark_inverses]


def camera_payload(window):
    beats = []
    for i in range(window.cameras):
        beats += split_parts(pack_floats(window.camera_blocks[i]))
        beats += split_parts(pack_floats(window.camera_inverses[i]))
    return beats


def rhs_payload(window):
    return [pack_floats(b_i) for b_i in window.rhs]


def list_entry(camera, last):
    return (camera & 0x7F) | (0x80 if last else 0)


def list_decode(entry):
    return entry & 0x7F, bool(entry & 0x80)


def observation_payload(window):
    beats = []
    for a in range(words(window.observation_count)):
        data = 0
        for h in range(4):
            o = 4 * a + h
            if o < window.observation_count:
                data |= list_entry(*window.observations[o]) << (8 * h)
        beats.append(data)
    return beats


def load_packets(window):
    """The seven packets of a window, configuration first and start last."""
    header = configuration_header(window.cameras, window.landmarks, window.observation_count,
                                  window.cap, window.tol)
    return [
        packet(header, []),
        packet(COUPLING, coupling_payload(window)),
        packet(LANDMARK_INVERSES, landmark_payload(window)),
        packet(CAMERA_BLOCKS, camera_payload(window)),
        packet(RIGHT_HAND_SIDE, rhs_payload(window)),
        packet(OBSERVATION_LIST, observation_payload(window)),
        packet(START, []),
    ]


def load_beats(window):
    return [beat for one_packet in load_packets(window) for beat in one_packet]


# Result packets

def solution_beat(camera, x_camera):
    return pack_floats(x_camera) | (camera & 0xFF) << 240 | 0x01 << 248


def status_beat(status, iterations=0, delta_0=0, delta=0, checks=0):
    return ((status & 0xF) | (checks & 0x1FF) << 4 | (iterations & 0xFFFF) << 16
            | delta_0 << 32 | delta << 64 | 0x02 << 248)


def result_beats(result):
    """Solution beats then the status beat, as (res_last, res_data) pairs."""
    cameras = len(result.x)
    beats = [(i == cameras - 1, solution_beat(i, result.x[i])) for i in range(cameras)]
    beats.append((True, status_beat(result.status, result.iterations, result.delta_0, result.delta)))
    return beats


def error_beats(checks):
    return [(True, status_beat(CONFIG_ERROR, checks=checks))]


# Check field, as bit numbers of the status word

CHECK_CONFIGURATION = 4
CHECK_PACKET_ERROR = 5
CHECK_MISSING = {COUPLING: 6, LANDMARK_INVERSES: 7, CAMERA_BLOCKS: 8, RIGHT_HAND_SIDE: 9, OBSERVATION_LIST: 10}
CHECK_FLAGS = 11
CHECK_CAMERA_INDEX = 12


def check_field(*bits):
    """Value of bits 12:4 with the given bits of the status word set."""
    return sum(1 << (bit - 4) for bit in set(bits))


# Load port

class LoadPort:
    """Packet decoding and start checks of the load stream.

    A start packet closes the window, so the next window must begin with a
    configuration packet, as after a reset.
    """

    def __init__(self):
        self.configured = False
        self.config_valid = False
        self.packet_error = False
        self.received = set()
        self.fields = {}
        self.payloads = {}
        self.current = None
        self.expected = 0
        self.beats = []
        self.list_flags = 0
        self.list_final_flag = False
        self.list_camera_fault = False

    def payload_length(self, packet_type):
        cameras = self.fields["cameras"]
        landmarks = self.fields["landmarks"]
        list_words = words(self.fields["observations"])
        return {
            COUPLING: 9 * list_words,
            LANDMARK_INVERSES: landmarks,
            CAMERA_BLOCKS: 6 * cameras,
            RIGHT_HAND_SIDE: cameras,
            OBSERVATION_LIST: list_words,
        }[packet_type]

    def configure(self, data):
        self.fields = {
            "cameras": (data >> 16) & 0xFF,
            "landmarks": (data >> 32) & 0x1FF,
            "observations": (data >> 48) & 0x7FF,
            "cap": (data >> 64) & 0xFFFF,
            "tol": (data >> 96) & 0xFFFFFFFF,
        }
        tol = self.fields["tol"]
        self.configured = True
        self.config_valid = (1 <= self.fields["cameras"] <= 32
                             and 1 <= self.fields["landmarks"] <= 256
                             and self.fields["landmarks"] <= self.fields["observations"] <= 1024
                             and fle(POSITIVE_ZERO, tol)
                             and flt(tol, ONE))
        self.packet_error = False
        self.received = set()

    def judge_list_beat(self, data):
        """Flag count, final flag and camera range of one written list beat."""
        # the judgement covers the last list packet that wrote a beat
        if len(self.beats) == 1:
            self.list_flags = 0
            self.list_final_flag = False
            self.list_camera_fault = False
        word = len(self.beats) - 1
        for h in range(4):
            o = 4 * word + h
            if o >= self.fields["observations"]:
                break
            camera, last = list_decode((data >> (8 * h)) & 0xFF)
            self.list_flags += last
            if o == self.fields["observations"] - 1:
                self.list_final_flag = last
            if camera >= self.fields["cameras"]:
                self.list_camera_fault = True

    def accept(self, last, data):
        """Take one beat; return the result beats when it completes a start packet."""
        if self.current is None:
            packet_type = data & 0xFF
            self.current = packet_type
            self.beats = []
            if packet_type == CONFIGURATION:
                self.configure(data)
                self.expected = 0
            elif packet_type == START:
                self.expected = 0
            elif packet_type in DATA_PACKETS and self.configured:
                self.expected = self.payload_length(packet_type)
            else:
                self.packet_error = True
                self.current = IGNORED
        else:
            self.beats.append(data)
            if self.current == OBSERVATION_LIST and len(self.beats) <= self.expected:
                self.judge_list_beat(data)

        if not last:
            return []

        finished = self.current
        self.current = None
        if finished == IGNORED:
            return []
        if len(self.beats) != self.expected:
            self.packet_error = True
        elif finished in DATA_PACKETS:
            self.payloads[finished] = self.beats
            self.received.add(finished)
        if finished == START:
            return self.start()
        return []

    def checks(self):
        """Check field of the window as it stands, zero when it can be solved."""
        failed = []
        if not (self.configured and self.config_valid):
            failed.append(CHECK_CONFIGURATION)
        if self.packet_error:
            failed.append(CHECK_PACKET_ERROR)
        failed += [bit for packet_type, bit in CHECK_MISSING.items() if packet_type not in self.received]
        if OBSERVATION_LIST in self.received:
            if self.list_flags != self.fields["landmarks"] or not self.list_final_flag:
                failed.append(CHECK_FLAGS)
            if self.list_camera_fault:
                failed.append(CHECK_CAMERA_INDEX)
        return check_field(*failed)

    def start(self):
        checks = self.checks()
        window = self.window() if checks == 0 else None
        self.configured = False
        self.config_valid = False
        self.packet_error = False
        self.received = set()
        if window is None:
            return error_beats(checks)
        return result_beats(solve(window))

    def window(self):
        """Decode the received payloads into a window."""
        cameras = self.fields["cameras"]
        landmarks = self.fields["landmarks"]
        observations = self.fields["observations"]

        couplings = []
        coupling = self.payloads[COUPLING]
        for o in range(observations):
            a, h = divmod(o, 4)
            block = [[0] * 3 for _ in range(6)]
            for k in range(3):
                parts = coupling[9 * a + 3 * k:9 * a + 3 * k + 3]
                column = unpack_floats(parts[0] | parts[1] << 256 | parts[2] << 512, 24)
                for r in range(6):
                    block[r][k] = column[6 * h + r]
            couplings.append(block)

        camera = self.payloads[CAMERA_BLOCKS]
        camera_blocks = []
        camera_inverses = []
        for i in range(cameras):
            beats = camera[6 * i:6 * i + 6]
            camera_blocks.append(unpack_floats(beats[0] | beats[1] << 256 | beats[2] << 512, 21))
            camera_inverses.append(unpack_floats(beats[3] | beats[4] << 256 | beats[5] << 512, 21))

        entries = []
        for o in range(observations):
            entries.append(list_decode((self.payloads[OBSERVATION_LIST][o // 4] >> (8 * (o % 4))) & 0xFF))

        return Window(
            tol=self.fields["tol"],
            cap=self.fields["cap"],
            camera_blocks=camera_blocks,
            camera_inverses=camera_inverses,
            landmark_inverses=[unpack_floats(self.payloads[LANDMARK_INVERSES][j], 6) for j in range(landmarks)],
            couplings=couplings,
            rhs=[unpack_floats(self.payloads[RIGHT_HAND_SIDE][i], 6) for i in range(cameras)],
            observations=entries,
        )


def run_stream(beats):
    """Result beats of a whole load stream, starting from reset."""
    port = LoadPort()
    results = []
    for last, data in beats:
        results += port.accept(last, data)
    return results


def beat_line(last, data):
    """One line of a beat file, {3'b000, last, data[255:0]} in 65 hexadecimal digits."""
    return "%065x" % ((1 << 256 if last else 0) | data)
