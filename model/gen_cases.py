import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hxe_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SEED = 20260

LIMIT_VALUES = (0x8000, 0x7FFF, 0x0001, 0xFFFF, 0x0000, 0x0003, 0xFFFD)
EDGE_VALUES = (0x8000, 0x7FFF, 0x0001, 0xFFFF)

SCALES = (
    0x00000000,  # +0
    0x80000000,  # -0
    0x00000001,  # smallest subnormal
    0x807FFFFF,  # largest negative subnormal
    0x00400000,  # subnormal that becomes normal
    0x7F000000,  # exponent 254
    0xFF7FFFFF,  # exponent 254, negative
    0x7E800000,  # exponent 253
    0x7F800000,  # +infinity
    0xFF800000,  # -infinity
    0x7FC00000,  # quiet NaN
    0xFF800001,  # signalling NaN, negative
    0x3F800000,  # 1.0
)


# LINK STORE

def diagonal(value):
    return tuple(tuple(value if row == column else (0, 0) for column in range(3)) for row in range(3))


def uniform(value):
    return tuple(tuple(value for _ in range(3)) for _ in range(3))


def signed(bits):
    return model.to_signed16(bits)


SPECIAL_LINKS = (
    diagonal((model.Q_MAX, 0)),
    diagonal((model.Q_MIN, 0)),
    uniform((model.Q_MIN, 0)),
    uniform((model.Q_MAX, model.Q_MAX)),
    uniform((model.Q_MIN, model.Q_MIN)),
    diagonal((0x4000, 0)),
    uniform((1, 0)),
    tuple(tuple((model.Q_MIN, model.Q_MAX) if (row + column) % 2 else (model.Q_MAX, model.Q_MIN)
                for column in range(3)) for row in range(3)),
    uniform((-1, 1)),
    uniform((0, 0)),
)


def random_value(generator):
    if generator.random() < 0.3:
        return signed(generator.choice(EDGE_VALUES))
    return generator.randint(model.Q_MIN, model.Q_MAX)


def random_complex(generator):
    return (random_value(generator), random_value(generator))


def link_store(generator):
    """Word of every address {mu, fs}: the special links at fs 0 to 9 of every mu, random links elsewhere."""
    words = []
    for address in range(256):
        fs = address & 63
        if fs < len(SPECIAL_LINKS):
            link = SPECIAL_LINKS[fs]
        else:
            link = tuple(tuple(random_complex(generator) for _ in range(3)) for _ in range(3))
        words.append(model.link_word_bits(link))
    return words


# SPINORS

def boundary_site(face, fs):
    """A site of the face's own boundary (coordinate 3 forward, 0 backward) with face-site index fs."""
    mu = model.face_mu(face)
    coordinate = 0 if face & 1 else 3
    low = fs & ((1 << (2 * mu)) - 1)
    high = fs >> (2 * mu)
    return (high << (2 * mu + 2)) | (coordinate << (2 * mu)) | low


def pattern_spinor(first, second):
    """Spins 0 and 1 from the first value, spins 2 and 3 from the second, so every sum is first +- second."""
    a = signed(first)
    b = signed(second)
    top = ((a, a), (a, b), (b, a))
    bottom = ((b, b), (b, a), (a, b))
    return (top, top, bottom, bottom)


def random_spinor(generator):
    return tuple(tuple(random_complex(generator) for _ in range(3)) for _ in range(4))


def transmit_case(face, site, spinor, scale, parity, store):
    beat0, beat1 = model.spinor_beats(spinor, scale, model.header_bits(face, site))
    packet = model.transmit(beat0, beat1, parity, store)
    return {"face": face, "site": site, "parity": parity, "beats": (beat0, beat1),
            "link": store[model.link_address(face, site)], "packet": packet}


def transmit_cases(generator, store):
    cases = []
    counter = 0

    # projection limits on every face: every ordered pair of limit values
    for face in range(8):
        for index, (first, second) in enumerate((f, s) for f in LIMIT_VALUES for s in LIMIT_VALUES):
            scale = SCALES[counter % len(SCALES)]
            counter += 1
            cases.append(transmit_case(face, boundary_site(face, index), pattern_spinor(first, second),
                                       scale, 0, store))

    # pre-multiply limits: every special link with spinors of one limit value
    for face in range(1, 8, 2):
        for fs in range(len(SPECIAL_LINKS)):
            for value in EDGE_VALUES + (0x0003,):
                scale = SCALES[counter % len(SCALES)]
                counter += 1
                cases.append(transmit_case(face, boundary_site(face, fs), pattern_spinor(value, value),
                                           scale, 0, store))
            spinor = pattern_spinor(0x7FFF, 0x8000)
            cases.append(transmit_case(face, boundary_site(face, fs), spinor, 0x3F800000, 0, store))

    # random spinors on every face, sweep parity 1
    for face in range(8):
        for _ in range(32):
            if generator.random() < 0.25:
                scale = generator.choice(SCALES)
            else:
                scale = generator.getrandbits(32)
            site = generator.getrandbits(8)
            cases.append(transmit_case(face, site, random_spinor(generator), scale, 1, store))

    return cases


# RECEIVE

def receive_case(link, packet, demand_site):
    fields = model.packet_fields(packet)
    stored = model.receive(link, packet)["stored"]
    parity = fields["parity"]
    if not model.matches(link, demand_site, parity, link, packet):
        raise AssertionError(f"receive case on link {link} would not match its own demand")
    beat0, beat1 = model.answer_beats(link, stored, link, demand_site, parity)
    return {"link": link, "packet": packet, "demand_site": demand_site, "parity": parity,
            "beats": (beat0, beat1)}


def receive_cases(generator, sent):
    first = []
    last = []

    # every transmit case, arriving on the neighbour's receive link face xor 1
    for case in sent:
        link = case["face"] ^ 1
        demand_site = model.receiver_site(case["face"], case["site"])
        entry = receive_case(link, case["packet"], demand_site)
        (first if case["parity"] == 0 else last).append(entry)

    # rebuild limits on every receive link: saturating negation and the i swaps
    for link in range(8):
        sender = link ^ 1
        for index, (one, two) in enumerate((a, b) for a in EDGE_VALUES for b in EDGE_VALUES):
            a = signed(one)
            b = signed(two)
            half = (((a, b), (b, a), (a, a)), ((b, a), (a, b), (b, b)))
            site = boundary_site(sender, index)
            packet = model.packet_bits(half, SCALES[index % len(SCALES)], sender, site, 0)
            first.append(receive_case(link, packet, model.receiver_site(sender, site)))

    # face check: a packet whose face field is not link xor 1 is filed with its error flag
    for link in range(8):
        for wrong in (link, (link ^ 1) ^ 6):
            sender = link ^ 1
            site = boundary_site(sender, 40 + wrong)
            half = tuple(tuple(random_complex(generator) for _ in range(3)) for _ in range(2))
            packet = model.packet_bits(half, 0x3F800000, wrong, site, 0)
            first.append(receive_case(link, packet, model.receiver_site(sender, site)))

    return first + last


# FILES

def transmit_line(case):
    beat0, beat1 = case["beats"]
    return f"{(case['packet'] << 736) | (case['link'] << 448) | (beat1 << 224) | beat0:0248x}"


def receive_line(case):
    beat0, beat1 = case["beats"]
    control = model.header_bits(case["link"], case["demand_site"], case["parity"])
    return f"{(beat1 << 512) | (beat0 << 288) | (control << 256) | case['packet']:0184x}"


def contents():
    generator = random.Random(SEED)
    words = link_store(generator)
    store = dict(enumerate(words))
    sent = transmit_cases(generator, store)
    received = receive_cases(generator, sent)
    return {
        "link_store.hex": [f"{word:072x}" for word in words],
        "link_load.hex": [f"{beat:016x}" for word in words for beat in model.load_beats(word)],
        "tx_cases.hex": [transmit_line(case) for case in sent],
        "rx_cases.hex": [receive_line(case) for case in received],
    }


def main():
    parser = argparse.ArgumentParser(description="write tests/cases/ from the reference model")
    parser.add_argument("--check", action="store_true", help="write nothing; exit 1 if a committed file differs from the model")
    arguments = parser.parse_args()

    problems = model.self_check()
    if problems:
        print(f"reference model self-check failed: {problems[0]}")
        return 1

    stale = 0
    for name, lines in contents().items():
        path = CASES / name
        text = "\n".join(lines) + "\n"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"{name}: differs from the model")
                stale += 1
            else:
                print(f"{name}: {len(lines)} lines, as the model gives")
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"{name}: {len(lines)} lines")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
