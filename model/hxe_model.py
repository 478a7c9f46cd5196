import random
import sys

Q_MIN = -32768
Q_MAX = 32767

FACE_NAMES = ("x+", "x-", "y+", "y-", "z+", "z-", "t+", "t-")


# FIXED POINT

def saturate(value):
    return max(Q_MIN, min(Q_MAX, value))


def to_signed16(bits):
    bits &= 0xFFFF
    return bits - 0x10000 if bits & 0x8000 else bits


def to_bits16(value):
    return value & 0xFFFF


def shift_round_even(value, shift):
    """value / 2**shift, rounded to nearest with ties to even (exact integer arithmetic)."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def halve(value):
    """A 17-bit sum halved with round-half-even and saturated to Q1.15."""
    return saturate(shift_round_even(value, 1))


def negate(value):
    return saturate(-value)


# COMPLEX VALUES AND SPINS

def c_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def c_neg(a):
    return (-a[0], -a[1])


def c_times_i(a):
    """i * (re + i im) = -im + i re."""
    return (-a[1], a[0])


def c_scale(sign, a):
    return a if sign > 0 else c_neg(a)


def spin_map(function, *spins):
    return tuple(function(*colours) for colours in zip(*spins))


# FACES AND SITES

def face_mu(face):
    return face >> 1


def face_sign(face):
    """+1 on backward faces (odd codes, projector 1 + gamma), -1 on forward faces."""
    return 1 if face & 1 else -1


def site_coordinate(site, mu):
    return (site >> (2 * mu)) & 3


def face_site(mu, site):
    """The site with the two bits of coordinate mu removed, order kept."""
    low = site & ((1 << (2 * mu)) - 1)
    high = site >> (2 * mu + 2)
    return (high << (2 * mu)) | low


def site_with_coordinate(site, mu, coordinate):
    return (site & ~(3 << (2 * mu)) & 0xFF) | (coordinate << (2 * mu))


def link_address(face, site):
    return (face_mu(face) << 6) | face_site(face_mu(face), site)


def reorder_set(link, site):
    """Set index {local face n, fs[2:0]} and tag {parity-less fs[5:3]} of a packet on receive link n."""
    fs = face_site(face_mu(link), site)
    return (link << 3) | (fs & 7), fs >> 3


# PROJECTION (DEGRAND-ROSSI, TABLE OF THE SPECIFICATION)
# Each entry gives the second operand of h0 and h1 as (spin index, factor), factor one of
# +1, -1, +i, -i, to be multiplied by s.

PROJECTION = {
    0: ((3, "i"), (2, "i")),
    1: ((3, "-1"), (2, "1")),
    2: ((2, "i"), (3, "-i")),
    3: ((2, "1"), (3, "1")),
}

# Rebuilt spins 2 and 3 as (half-spinor index, factor), factor again to be multiplied by s.
REBUILD = {
    0: ((1, "-i"), (0, "-i")),
    1: ((1, "1"), (0, "-1")),
    2: ((0, "-i"), (1, "i")),
    3: ((0, "1"), (1, "1")),
}


def apply_factor(factor, sign, value):
    """Exact factor * s * value for a complex value, no saturation."""
    if factor == "1":
        return c_scale(sign, value)
    if factor == "-1":
        return c_scale(-sign, value)
    if factor == "i":
        return c_scale(sign, c_times_i(value))
    if factor == "-i":
        return c_scale(-sign, c_times_i(value))
    raise ValueError(factor)


def project(face, spinor):
    """Half-spinor of (1 + s gamma_mu) psi, each component halved with round-half-even."""
    sign = face_sign(face)
    half = []
    for index, (other, factor) in enumerate(PROJECTION[face_mu(face)]):
        spin = spin_map(
            lambda a, b: c_add(a, apply_factor(factor, sign, b)),
            spinor[index],
            spinor[other],
        )
        half.append(spin_map(lambda value: (halve(value[0]), halve(value[1])), spin))
    return tuple(half)


def rebuild(sender_face, half):
    """Full spinor from a half-spinor, with the sender's projector; negation saturates."""
    sign = face_sign(sender_face)
    spins = [half[0], half[1]]
    for source, factor in REBUILD[face_mu(sender_face)]:
        spins.append(spin_map(
            lambda value: tuple(saturate(part) for part in apply_factor(factor, sign, value)),
            half[source],
        ))
    return tuple(spins)


# SCALE

def scale_double(bits):
    """IEEE binary32 times two, exactly, with the specification's rules for the limits."""
    sign = bits & 0x80000000
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        return sign | ((bits << 1) & 0x7FFFFFFF)
    if exponent < 254:
        return sign | ((exponent + 1) << 23) | mantissa
    if exponent == 254:
        return sign | 0x7F800000
    return bits


# PRE-MULTIPLY

def premultiply(link, half):
    """U times each spin of the half-spinor: exact products and sums, one rounding to Q1.15."""
    result = []
    for spin in half:
        out = []
        for row in range(3):
            real = 0
            imaginary = 0
            for column in range(3):
                u_re, u_im = link[row][column]
                h_re, h_im = spin[column]
                real += u_re * h_re - u_im * h_im
                imaginary += u_re * h_im + u_im * h_re
            out.append((saturate(shift_round_even(real, 15)), saturate(shift_round_even(imaginary, 15))))
        result.append(tuple(out))
    return tuple(result)


# BIT FORMATS

def complex_bits(value):
    return (to_bits16(value[1]) << 16) | to_bits16(value[0])


def complex_from_bits(bits):
    return (to_signed16(bits), to_signed16(bits >> 16))


def spin_bits(spin):
    word = 0
    for colour, value in enumerate(spin):
        word |= complex_bits(value) << (32 * colour)
    return word


def spin_from_bits(bits):
    return tuple(complex_from_bits(bits >> (32 * colour)) for colour in range(3))


def header_bits(face, site, parity=0, error=0):
    return (face & 7) | ((site & 0xFF) << 8) | ((parity & 1) << 16) | ((error & 1) << 17)


def spinor_beats(spinor, scale, header):
    """Two 224-bit beats: {header, spin 1, spin 0} and {scale, spin 3, spin 2}."""
    beat0 = (header << 192) | (spin_bits(spinor[1]) << 96) | spin_bits(spinor[0])
    beat1 = (scale << 192) | (spin_bits(spinor[3]) << 96) | spin_bits(spinor[2])
    return beat0, beat1


def spinor_from_beats(beat0, beat1):
    mask = (1 << 96) - 1
    spinor = (
        spin_from_bits(beat0 & mask),
        spin_from_bits((beat0 >> 96) & mask),
        spin_from_bits(beat1 & mask),
        spin_from_bits((beat1 >> 96) & mask),
    )
    return spinor, beat0 >> 192, beat1 >> 192


def link_word_bits(link):
    """288 bits, entry e = U[e // 3][e % 3] in bits [32e+31:32e]."""
    word = 0
    for entry in range(9):
        word |= complex_bits(link[entry // 3][entry % 3]) << (32 * entry)
    return word


def link_from_bits(word):
    entries = [complex_from_bits(word >> (32 * entry)) for entry in range(9)]
    return tuple(tuple(entries[3 * row:3 * row + 3]) for row in range(3))


def load_beats(word):
    """Five 64-bit load-stream beats of one link word; the high half of beat 4 is sent as zero."""
    beats = [(word >> (64 * beat)) & ((1 << 64) - 1) for beat in range(4)]
    beats.append((word >> 256) & 0xFFFFFFFF)
    return beats


def packet_bits(half, scale, face, site, parity, error=0):
    """256-bit packet; bit 255 is the receiver's stored error flag, zero on the link."""
    packet = (spin_bits(half[1]) << 96) | spin_bits(half[0])
    packet |= scale << 192
    packet |= (face & 7) << 224
    packet |= (site & 0xFF) << 227
    packet |= (parity & 1) << 235
    packet |= (error & 1) << 255
    return packet


def packet_fields(packet):
    mask = (1 << 96) - 1
    return {
        "half": (spin_from_bits(packet & mask), spin_from_bits((packet >> 96) & mask)),
        "scale": (packet >> 192) & 0xFFFFFFFF,
        "face": (packet >> 224) & 7,
        "site": (packet >> 227) & 0xFF,
        "parity": (packet >> 235) & 1,
        "error": (packet >> 255) & 1,
    }


def packet_words(packet):
    """Sixteen 16-bit link words, word 0 first."""
    return [(packet >> (16 * index)) & 0xFFFF for index in range(16)]


def packet_from_words(words):
    packet = 0
    for index, word in enumerate(words):
        packet |= (word & 0xFFFF) << (16 * index)
    return packet


# TRANSMIT

def transmit(beat0, beat1, parity, link_store):
    """Packet sent for one spinor; link_store maps address {mu, fs} to a 288-bit word."""
    spinor, header, scale = spinor_from_beats(beat0, beat1)
    face = header & 7
    site = (header >> 8) & 0xFF
    half = project(face, spinor)
    if face & 1:
        half = premultiply(link_from_bits(link_store[link_address(face, site)]), half)
    return packet_bits(half, scale_double(scale), face, site, parity)


# RECEIVE

def receive(link, packet):
    """Filing of a packet on receive link n: set, tag and the stored error flag."""
    fields = packet_fields(packet)
    set_index, fs_high = reorder_set(link, fields["site"])
    error = 1 if fields["face"] != link ^ 1 else 0
    return {
        "set": set_index,
        "tag": (fields["parity"] << 3) | fs_high,
        "error": error,
        "stored": packet | (error << 255),
    }


def matches(demand_face, demand_site, demand_parity, link, packet):
    """A demand hits a packet filed from link n when face, fs[2:0], fs[5:3] and parity agree."""
    filed = receive(link, packet)
    set_index, fs_high = reorder_set(demand_face, demand_site)
    return demand_face == link and filed["set"] == set_index and filed["tag"] == (demand_parity << 3) | fs_high


def answer_beats(link, stored_packet, demand_face, demand_site, demand_parity):
    """The two sp_out beats for a demand answered with a stored packet of receive link n."""
    fields = packet_fields(stored_packet)
    spinor = rebuild(link ^ 1, fields["half"])
    header = header_bits(demand_face, demand_site, demand_parity, fields["error"])
    return spinor_beats(spinor, fields["scale"], header)


class ReorderBuffer:
    """64 sets of four ways; valid and tag fields as the flops hold them, data by {set, way}."""

    WAYS = 4

    def __init__(self):
        self.valid = [[False] * self.WAYS for _ in range(64)]
        self.tag = [[0] * self.WAYS for _ in range(64)]
        self.data = {}

    def set_full(self, link, packet):
        set_index = receive(link, packet)["set"]
        return all(self.valid[set_index])

    def arrive(self, link, packet):
        """File a packet into the lowest free way of its set; returns (set, way), or None when full."""
        filed = receive(link, packet)
        set_index = filed["set"]
        for way in range(self.WAYS):
            if not self.valid[set_index][way]:
                self.valid[set_index][way] = True
                self.tag[set_index][way] = filed["tag"]
                self.data[(set_index, way)] = filed["stored"]
                return set_index, way
        return None

    def demand(self, face, site, parity):
        """Look a demand up; on a hit the way is freed and (way, stored packet) returned, else None."""
        set_index, fs_high = reorder_set(face, site)
        tag = (parity << 3) | fs_high
        hits = [way for way in range(self.WAYS) if self.valid[set_index][way] and self.tag[set_index][way] == tag]
        if len(hits) > 1:
            raise AssertionError(f"set {set_index}: ways {hits} hold one tag")
        if not hits:
            return None
        way = hits[0]
        self.valid[set_index][way] = False
        return way, self.data.pop((set_index, way))


def receiver_site(sender_face, sender_site):
    """The neighbour's site facing a sender's site: coordinate mu c becomes 3 - c."""
    mu = face_mu(sender_face)
    return site_with_coordinate(sender_site, mu, 3 - site_coordinate(sender_site, mu))


# SELF-CHECK
# Gamma matrices of the DeGrand-Rossi basis, entries as (re, im), to check the tables above against.

GAMMA = {
    0: ((0, 0, 0, 1j), (0, 0, 1j, 0), (0, -1j, 0, 0), (-1j, 0, 0, 0)),
    1: ((0, 0, 0, -1), (0, 0, 1, 0), (0, 1, 0, 0), (-1, 0, 0, 0)),
    2: ((0, 0, 1j, 0), (0, 0, 0, -1j), (-1j, 0, 0, 0), (0, 1j, 0, 0)),
    3: ((0, 0, 1, 0), (0, 0, 0, 1), (1, 0, 0, 0), (0, 1, 0, 0)),
}


def matrix_projector(face, spinor):
    """(1 + s gamma_mu) psi by matrix product, exact."""
    sign = face_sign(face)
    gamma = GAMMA[face_mu(face)]
    spins = []
    for row in range(4):
        colours = []
        for colour in range(3):
            total = complex(*spinor[row][colour])
            for column in range(4):
                total += sign * gamma[row][column] * complex(*spinor[column][colour])
            colours.append((int(total.real), int(total.imag)))
        spins.append(tuple(colours))
    return tuple(spins)


def exact_projector(face, spinor):
    """(1 + s gamma_mu) psi in exact integers (twice the halved projection), all four spins."""
    sign = face_sign(face)
    mu = face_mu(face)
    top = []
    for index, (other, factor) in enumerate(PROJECTION[mu]):
        top.append(spin_map(lambda a, b: c_add(a, apply_factor(factor, sign, b)), spinor[index], spinor[other]))
    spins = list(top)
    for source, factor in REBUILD[mu]:
        spins.append(spin_map(lambda value: apply_factor(factor, sign, value), top[source]))
    return tuple(spins)


def boundary_site_x_backward(fs):
    """Site x = 0 with face-site index fs on the x faces."""
    return fs << 2


def random_spinor(generator, limit):
    return tuple(
        tuple((generator.randint(-limit, limit), generator.randint(-limit, limit)) for _ in range(3))
        for _ in range(4)
    )


def self_check():
    faults = []

    def expect(name, got, wanted):
        if got != wanted:
            faults.append(f"{name}: got {got!r}, expected {wanted!r}")

    # HAND-WORKED VALUES
    expect("3/2 ties up to even", halve(3), 2)
    expect("1/2 ties down to even", halve(1), 0)
    expect("-1/2 ties to zero", halve(-1), 0)
    expect("-3/2 ties to -2", halve(-3), -2)
    expect("5/2 ties down to 2", halve(5), 2)
    expect("32767.5 saturates", halve(0x7FFF + 0x8000), Q_MAX)
    expect("-1 - 1 halves to -1", halve(-65536), Q_MIN)
    expect("-(-1.0) saturates", negate(Q_MIN), Q_MAX)

    expect("scale 1.0", scale_double(0x3F800000), 0x40000000)
    expect("scale +0", scale_double(0x00000000), 0x00000000)
    expect("scale -0", scale_double(0x80000000), 0x80000000)
    expect("scale smallest subnormal", scale_double(0x00000001), 0x00000002)
    expect("scale subnormal to normal", scale_double(0x00400000), 0x00800000)
    expect("scale negative subnormal", scale_double(0x807FFFFF), 0x80FFFFFE)
    expect("scale exponent 253", scale_double(0x7E800000), 0x7F000000)
    expect("scale exponent 254", scale_double(0x7F7FFFFF), 0x7F800000)
    expect("scale negative exponent 254", scale_double(0xFF000000), 0xFF800000)
    expect("scale infinity", scale_double(0xFF800000), 0xFF800000)
    expect("scale NaN", scale_double(0x7FC00001), 0x7FC00001)

    # x backward: h0 = psi0 + i psi3; psi0 = 0x7FFF, psi3 = -1.0 i gives 32767.5, saturated
    zero = ((0, 0),) * 3
    spinor = (((Q_MAX, 0),) * 3, zero, zero, ((0, Q_MIN),) * 3)
    expect("x- projection saturates", project(1, spinor)[0][0], (Q_MAX, 0))
    # y forward: h0 = psi0 + psi3 (s = -1, factor -1); 0x8000 + 0x8000 halves to 0x8000
    spinor = (((Q_MIN, 1),) * 3, zero, zero, ((Q_MIN, 2),) * 3)
    expect("y+ projection -1 + -1", project(2, spinor)[0][0], (Q_MIN, 2))

    identity = tuple(tuple((Q_MAX if row == column else 0, 0) for column in range(3)) for row in range(3))
    minus_one = tuple(tuple((Q_MIN if row == column else 0, 0) for column in range(3)) for row in range(3))
    half = (((Q_MAX, 1), (Q_MIN, 0), (3, -3)),) * 2
    expect("0x7FFF times 0x7FFF", premultiply(identity, half)[0][0], (32766, 1))
    expect("0x7FFF times -1.0", premultiply(identity, half)[0][1], (-32767, 0))
    expect("-1.0 times -1.0 saturates", premultiply(minus_one, half)[0][1], (Q_MAX, 0))
    tie = tuple(tuple((0x4000 if row == column else 0, 0) for column in range(3)) for row in range(3))
    half = (((1, 3), (-1, -3), (5, 7)),) * 2
    expect("0.5 LSB ties to even", premultiply(tie, half)[0][0], (0, 2))
    expect("-0.5 LSB ties to even", premultiply(tie, half)[0][1], (0, -2))
    expect("2.5 and 3.5 LSB", premultiply(tie, half)[0][2], (2, 4))

    # rebuild on receive link 0 (sender x-, s = +1): spin 2 = -i h1; h1 = -1.0 gives im = +1.0, saturated
    half = (zero, ((Q_MIN, 0),) * 3)
    expect("rebuild -i * -1.0", rebuild(1, half)[2][0], (0, Q_MAX))

    expect("face-site x", face_site(0, 0b11100100), 0b111001)
    expect("face-site y", face_site(1, 0b11100100), 0b111000)
    expect("face-site z", face_site(2, 0b11100100), 0b110100)
    expect("face-site t", face_site(3, 0b11100100), 0b100100)

    # FORMATS ROUND TRIP
    generator = random.Random(1)
    spinor = random_spinor(generator, 32768 - 1)
    beats = spinor_beats(spinor, 0x12345678, header_bits(5, 0xA7))
    expect("beats round trip", spinor_from_beats(*beats), (spinor, header_bits(5, 0xA7), 0x12345678))
    packet = packet_bits(spinor[:2], 0x89ABCDEF, 3, 0x5C, 1)
    expect("words round trip", packet_from_words(packet_words(packet)), packet)
    expect("packet reserved bits", packet >> 236, 0)

    # REORDER BUFFER: FOUR WAYS OF ONE SET, DEMANDED IN ANOTHER ORDER
    buffer = ReorderBuffer()
    packets = []
    for fs_high in range(4):
        site = boundary_site_x_backward(fs_high << 3 | 5)
        packets.append(packet_bits((zero, zero), fs_high, 1, site, 1))
    ways = [buffer.arrive(0, packet) for packet in packets]
    expect("lowest free ways", ways, [(5, 0), (5, 1), (5, 2), (5, 3)])
    expect("fifth packet waits", buffer.set_full(0, packet_bits((zero, zero), 0, 1, boundary_site_x_backward(5), 0)), True)
    expect("other parity misses", buffer.demand(0, receiver_site(1, packets[2] >> 227 & 0xFF), 0), None)
    for index in (2, 0, 3, 1):
        site = receiver_site(1, (packets[index] >> 227) & 0xFF)
        answer = buffer.demand(0, site, 1)
        expect(f"way {index} answered", answer, (index, packets[index]))
        expect(f"way {index} answered once", buffer.demand(0, site, 1), None)
    error_packet = packet_bits((zero, zero), 0, 4, 0x01, 0)
    expect("face check flag", receive(0, error_packet)["error"], 1)
    expect("refilled from way 0", buffer.arrive(0, error_packet), (0, 0))

    # PROJECTION THEN REBUILD OF (1 + s gamma) phi
    for face in range(8):
        for _ in range(50):
            psi = random_spinor(generator, 32768)
            expect(f"face {FACE_NAMES[face]} tables against gamma", exact_projector(face, psi),
                   matrix_projector(face, psi))
        for _ in range(200):
            psi = exact_projector(face, random_spinor(generator, 16383))
            expect(f"face {FACE_NAMES[face]} round trip", rebuild(face, project(face, psi)), psi)
        for _ in range(200):
            psi = random_spinor(generator, 32767)
            rebuilt = rebuild(face, project(face, psi))
            real = exact_projector(face, psi)
            for spin in range(4):
                for colour in range(3):
                    for part in range(2):
                        error = 2 * rebuilt[spin][colour][part] - real[spin][colour][part]
                        inside = 2 * Q_MIN <= real[spin][colour][part] <= 2 * Q_MAX
                        if inside and abs(error) > 1:
                            faults.append(f"face {FACE_NAMES[face]}: rebuild off by {error / 2} LSB")

    # PRE-MULTIPLY COMMUTES WITH THE REBUILD
    for face in range(1, 8, 2):
        for _ in range(100):
            link = tuple(
                tuple((generator.randint(-15000, 15000), generator.randint(-15000, 15000)) for _ in range(3))
                for _ in range(3)
            )
            half = project(face, random_spinor(generator, 12000))
            received = rebuild(face, premultiply(link, half))
            local = rebuild(face, half)
            wanted = (premultiply(link, local[:2]) + premultiply(link, local[2:]))
            expect(f"face {FACE_NAMES[face]} U commutes with the rebuild", received, wanted)

    return faults


if __name__ == "__main__":
    problems = self_check()
    for problem in problems[:20]:
        print(problem)
    print(f"hxe_model self-check: {len(problems)} faults")
    sys.exit(1 if problems else 0)
