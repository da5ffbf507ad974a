import itertools
import random

import pytest

import rtr_model as m


def ring_distance(a, b, size):
    d = (b - a) % size
    return min(d, size - d)


def torus_distance(x, y, dst_x, dst_y, size_x, size_y):
    return ring_distance(x, dst_x, size_x) + ring_distance(y, dst_y, size_y)


def neighbor(x, y, output, size_x, size_y):
    step = {m.XP: (1, 0), m.XN: (-1, 0), m.YP: (0, 1), m.YN: (0, -1)}[output]
    return (x + step[0]) % size_x, (y + step[1]) % size_y


def brute_force_minimal(x, y, dst_x, dst_y, size_x, size_y):
    here = torus_distance(x, y, dst_x, dst_y, size_x, size_y)
    if here == 0:
        return (m.NIC,)
    productive = []
    for output in (m.XN, m.XP, m.YN, m.YP):
        nx, ny = neighbor(x, y, output, size_x, size_y)
        if (output in (m.XN, m.XP) and size_x == 1) or (output in (m.YN, m.YP) and size_y == 1):
            continue
        if torus_distance(nx, ny, dst_x, dst_y, size_x, size_y) == here - 1:
            productive.append(output)
    return tuple(sorted(productive))


# routing

RING_SIZES = [(1, 1), (1, 4), (2, 2), (3, 5), (4, 4), (5, 2), (6, 7), (8, 8)]


@pytest.mark.parametrize("size_x,size_y", RING_SIZES)
def test_minimal_outputs_match_shortest_paths(size_x, size_y):
    for x, y, dst_x, dst_y in itertools.product(range(size_x), range(size_y), range(size_x), range(size_y)):
        minimal, _ = m.route(x, y, size_x, size_y, dst_x, dst_y)
        assert minimal == brute_force_minimal(x, y, dst_x, dst_y, size_x, size_y)


@pytest.mark.parametrize("size_x,size_y", RING_SIZES)
def test_escape_is_minimal_and_dimension_ordered(size_x, size_y):
    for x, y, dst_x, dst_y in itertools.product(range(size_x), range(size_y), range(size_x), range(size_y)):
        minimal, escape = m.route(x, y, size_x, size_y, dst_x, dst_y)
        assert escape in minimal
        if dst_x != x:
            assert escape in (m.XN, m.XP)
        elif dst_y != y:
            assert escape in (m.YN, m.YP)
        else:
            assert escape == m.NIC


def test_escape_walk_reaches_destination_in_shortest_hops():
    size_x, size_y = 6, 5
    for x, y, dst_x, dst_y in itertools.product(range(size_x), range(size_y), range(size_x), range(size_y)):
        hops = 0
        here = (x, y)
        while True:
            _, escape = m.route(here[0], here[1], size_x, size_y, dst_x, dst_y)
            if escape == m.NIC:
                break
            here = neighbor(here[0], here[1], escape, size_x, size_y)
            hops += 1
        assert here == (dst_x, dst_y)
        assert hops == torus_distance(x, y, dst_x, dst_y, size_x, size_y)


@pytest.mark.parametrize("size", [2, 4, 6, 8, 64])
def test_ties_on_even_rings(size):
    half = size // 2
    minimal, escape = m.route(0, 0, size, size, half, 0)
    assert minimal == (m.XN, m.XP)
    assert escape == m.XP
    minimal, escape = m.route(0, 0, size, size, half, half)
    assert minimal == (m.XN, m.XP, m.YN, m.YP)
    assert escape == m.XP
    minimal, escape = m.route(0, 0, size, size, 0, half)
    assert minimal == (m.YN, m.YP)
    assert escape == m.YP


def test_examples():
    assert m.route(1, 1, 4, 4, 1, 1) == ((m.NIC,), m.NIC)
    assert m.route(0, 0, 5, 5, 1, 4) == ((m.XP, m.YN), m.XP)
    assert m.route(3, 2, 5, 5, 0, 2) == ((m.XP,), m.XP)
    assert m.route(0, 0, 5, 5, 3, 0) == ((m.XN,), m.XN)
    assert m.route_mask((m.XP, m.YN)) == 0b00110


def test_coordinates_outside_ring_rejected():
    with pytest.raises(ValueError):
        m.route(4, 0, 4, 4, 0, 0)


# bubble rule and eligibility

def outputs(free_escape=2, free_shared=14, usable=True, ejection_credits=1, **overrides):
    table = {o: {"usable": usable, "free_escape": free_escape, "free_shared": free_shared}
             for o in (m.XN, m.XP, m.YN, m.YP)}
    table[m.NIC] = {"usable": usable, "ejection_credits": ejection_credits}
    for name, value in overrides.items():
        output, key = name.split("_", 1)
        table[m.PORT_NAMES.index(output)][key] = value
    return table


@pytest.mark.parametrize("input_port,escape_output,need", [
    (m.XN, m.XP, 1), (m.XP, m.XN, 1), (m.YN, m.YP, 1), (m.YP, m.YN, 1),
    (m.NIC, m.XP, 2), (m.XN, m.YP, 2), (m.YP, m.XN, 2), (m.XP, m.XP, 2),
])
def test_escape_need(input_port, escape_output, need):
    assert m.escape_need(input_port, escape_output) == need


def test_vc0_continuing_needs_one_slot():
    assert m.credit_check(0, m.XP, 0, m.XN, m.XP, 1, 0)
    assert not m.credit_check(0, m.XP, 0, m.XN, m.XP, 0, 14)


def test_vc0_entering_needs_two_slots():
    for input_port in (m.NIC, m.YN, m.YP):
        assert not m.credit_check(0, m.XP, 0, input_port, m.XP, 1, 14)
        assert m.credit_check(0, m.XP, 0, input_port, m.XP, 2, 0)


def test_adaptive_to_escape_needs_two_slots():
    assert not m.credit_check(3, m.XP, 0, m.XN, m.XP, 1, 0)
    assert m.credit_check(3, m.XP, 0, m.XN, m.XP, 2, 0)


def test_adaptive_needs_one_shared_slot_and_keeps_vc():
    assert m.credit_check(2, m.YP, 2, m.XN, m.XP, 0, 1)
    assert not m.credit_check(2, m.YP, 2, m.XN, m.XP, 2, 0)
    assert not m.credit_check(2, m.YP, 3, m.XN, m.XP, 2, 14)


def test_ejection_needs_a_credit():
    assert m.credit_check(0, m.NIC, 0, m.XN, m.NIC, 0, 0, ejection_credits=1)
    assert not m.credit_check(4, m.NIC, 4, m.XN, m.NIC, 2, 14, ejection_credits=0)


def test_offer_prefers_minimal_with_more_shared_slots():
    table = outputs(xp_free_shared=3, yn_free_shared=5)
    assert m.offer(1, m.NIC, (m.XP, m.YN), m.XP, table) == (m.YN, 1)


def test_offer_tie_order():
    table = outputs(free_shared=4)
    assert m.offer(1, m.NIC, (m.XN, m.XP, m.YN, m.YP), m.XP, table) == (m.XP, 1)
    assert m.offer(1, m.NIC, (m.XN, m.YP), m.XN, table) == (m.YP, 1)
    assert m.offer(1, m.NIC, (m.XN, m.YN), m.XN, table) == (m.XN, 1)


def test_offer_falls_back_to_escape_only_with_two_slots():
    table = outputs(free_shared=0, free_escape=2)
    assert m.offer(5, m.XN, (m.XP, m.YP), m.XP, table) == (m.XP, 0)
    table = outputs(free_shared=0, free_escape=1)
    assert m.offer(5, m.XN, (m.XP, m.YP), m.XP, table) is None


def test_offer_skips_unusable_minimal_output():
    table = outputs(free_escape=0, xp_usable=False)
    assert m.offer(1, m.NIC, (m.XP, m.YP), m.XP, table) == (m.YP, 1)


def test_escape_packet_waits_when_ring_entry_lacks_room():
    table = outputs(free_escape=1)
    assert m.offer(0, m.XN, (m.XP,), m.XP, table) == (m.XP, 0)
    assert m.offer(0, m.YN, (m.XP,), m.XP, table) is None
    assert m.offer(0, m.NIC, (m.XP,), m.XP, table) is None


def test_ejection_offer():
    assert m.offer(3, m.XN, (m.NIC,), m.NIC, outputs()) == (m.NIC, 3)
    assert m.offer(3, m.XN, (m.NIC,), m.NIC, outputs(ejection_credits=0)) is None
    assert m.offer(0, m.XN, (m.NIC,), m.NIC, outputs()) == (m.NIC, 0)


# pair format

def test_round_trip_idle_and_returns():
    for return_escape, return_shared in itertools.product((0, 1), repeat=2):
        fields = m.decode(m.encode_idle(return_escape, return_shared))
        assert fields == {"kind": m.KIND_IDLE, "return_escape": return_escape, "return_shared": return_shared}


def test_round_trip_init():
    for epoch, ack_epoch, free_escape, free_shared in itertools.product(range(8), range(8), range(3), (0, 7, 14)):
        for ack in (0, 1):
            if not ack and ack_epoch:
                continue
            fields = m.decode(m.encode_init(epoch, ack, ack_epoch, free_escape, free_shared, 1, 0))
            assert fields["kind"] == m.KIND_INIT
            assert (fields["epoch"], fields["ack"], fields["ack_epoch"]) == (epoch, ack, ack_epoch)
            assert (fields["free_escape"], fields["free_shared"]) == (free_escape, free_shared)
            assert (fields["return_escape"], fields["return_shared"]) == (1, 0)


def test_round_trip_flit():
    generator = random.Random(1)
    for _ in range(200):
        data = generator.getrandbits(128)
        head, tail, poison = (generator.getrandbits(1) for _ in range(3))
        vc = generator.randrange(6)
        fields = m.decode(m.encode_flit(data, head, tail, vc, poison, 0, 1))
        assert fields["kind"] == m.KIND_FLIT
        assert (fields["data"], fields["head"], fields["tail"], fields["vc"], fields["poison"]) == \
            (data, head, tail, vc, poison)
        assert (fields["return_escape"], fields["return_shared"]) == (0, 1)


def test_flit_word_order():
    (w0_data, _), (w1_data, _) = m.encode_flit((0xAAAA << 64) | 0x5555, 1, 1, 0)
    assert (w0_data, w1_data) == (0x5555, 0xAAAA)


def test_init_fields_in_range():
    with pytest.raises(ValueError):
        m.encode_init(1, 0, 2, 2, 14)
    with pytest.raises(ValueError):
        m.encode_init(1, 1, 2, 3, 14)


def test_unused_kind_is_a_crc_failure():
    (w0_data, w0_ctl), (w1_data, _) = m.encode_idle()
    w0_ctl = (w0_ctl & 0x7FFF) | (3 << 1)
    crc = m.pair_crc(w0_data, w1_data, w0_ctl)
    pair = ((w0_data, w0_ctl | (crc >> 15) << 15), (w1_data, (crc & 0x7FFF) << 1))
    with pytest.raises(m.PairError):
        m.decode(pair)


# crc

def crc_by_division(value, bits):
    dividend = (value << 16) ^ (m.CRC_INIT << bits)
    divisor = 0x10000 | m.CRC_POLY
    for position in range(bits + 15, 15, -1):
        if dividend >> position & 1:
            dividend ^= divisor << (position - 16)
    return dividend


def test_crc_standard_check_value():
    assert m.crc16_bytes(b"123456789") == 0x29B1


CHECK_PAIRS = [
    (lambda: m.encode_idle(), 0xBAE4),
    (lambda: m.encode_idle(1, 1), 0x1042),
    (lambda: m.encode_init(5, 1, 3, 2, 14), 0xED9D),
    (lambda: m.encode_flit(0x0102030405060708090A0B0C0D0E0F10, 1, 0, 2), 0x1F06),
]


@pytest.mark.parametrize("make,expected", CHECK_PAIRS)
def test_crc_check_values(make, expected):
    (w0_data, w0_ctl), (w1_data, w1_ctl) = make()
    crc = ((w0_ctl >> 15) << 15) | (w1_ctl >> 1)
    assert crc == expected
    message = (w1_data << 79) | (w0_data << 15) | (w0_ctl & 0x7FFF)
    assert crc_by_division(message, m.CRC_MESSAGE_BITS) == expected


def flip(pair, bit):
    words = [list(pair[0]), list(pair[1])]
    word, offset = divmod(bit, 80)
    if offset < 64:
        words[word][0] ^= 1 << offset
    else:
        words[word][1] ^= 1 << (offset - 64)
    return tuple(words[0]), tuple(words[1])


def test_every_single_bit_error_detected():
    generator = random.Random(7)
    pairs = [m.encode_idle(), m.encode_init(2, 1, 6, 1, 9, 1, 1)]
    pairs += [m.encode_flit(generator.getrandbits(128), 1, 0, generator.randrange(6)) for _ in range(4)]
    for pair in pairs:
        for bit in range(160):
            with pytest.raises(m.PairError):
                m.decode(flip(pair, bit))


def test_wrong_first_word_bits_caught():
    pair = m.encode_flit(0x1234, 1, 1, 1)
    (w0_data, w0_ctl), (w1_data, w1_ctl) = pair
    swapped = ((w1_data, w1_ctl), (w0_data, w0_ctl))
    for bad in (flip(pair, 64), flip(pair, 144), swapped, ((0, 0), (0, 0))):
        with pytest.raises(m.PairError):
            m.decode(bad)


def test_all_zero_pair_fails_crc_too():
    assert m.pair_crc(0, 0, 0) != 0


# latency

def test_latency_table():
    _, fast = m.latency_table("FAST")
    _, compat = m.latency_table("COMPAT")
    assert round(fast, 1) == 25.3
    assert round(compat, 1) == 31.3
    assert fast < m.LATENCY_LIMIT_NS["FAST"]
    assert compat < m.LATENCY_LIMIT_NS["COMPAT"]
    assert round(m.latency_margin("FAST"), 1) == 2.7
    assert round(m.latency_margin("COMPAT"), 1) == 3.7


def test_latency_rows_match_plan():
    rows, _ = m.latency_table("FAST")
    assert [round(row[3], 1) for row in rows] == [4.0, 3.5, 11.8, 3.0, 3.0]
    rows, _ = m.latency_table("COMPAT")
    assert [round(row[3], 1) for row in rows] == [6.4, 3.5, 11.8, 4.8, 4.8]
