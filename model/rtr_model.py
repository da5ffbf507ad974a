XN, XP, YN, YP, NIC = 0, 1, 2, 3, 4
PORT_NAMES = ("xn", "xp", "yn", "yp", "nic")
OPPOSITE = {XN: XP, XP: XN, YN: YP, YP: YN}

ESCAPE_SLOTS = 2
SHARED_SLOTS = 14
VC_COUNT = 6

KIND_IDLE, KIND_INIT, KIND_FLIT = 0, 1, 2

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
CRC_MESSAGE_BITS = 143

CORE_PERIOD_NS = 1.0 / 0.85
LINK_PERIOD_NS = {"FAST": 1.0, "COMPAT": 1.6}
LATENCY_LIMIT_NS = {"FAST": 28.0, "COMPAT": 35.0}


class PairError(ValueError):
    pass


# routing

def ring_directions(delta, size):
    if delta == 0:
        return ()
    if 2 * delta < size:
        return ("p",)
    if 2 * delta == size:
        return ("p", "n")
    return ("n",)


def route(my_x, my_y, size_x, size_y, dst_x, dst_y):
    """Return (minimal outputs as a sorted tuple, escape output)."""
    for value, size in ((my_x, size_x), (dst_x, size_x), (my_y, size_y), (dst_y, size_y)):
        if not 0 <= value < size:
            raise ValueError("coordinate outside its ring")

    dx = (dst_x - my_x) % size_x
    dy = (dst_y - my_y) % size_y

    minimal = set()
    for direction in ring_directions(dx, size_x):
        minimal.add(XP if direction == "p" else XN)
    for direction in ring_directions(dy, size_y):
        minimal.add(YP if direction == "p" else YN)
    if not minimal:
        minimal.add(NIC)

    if dx != 0:
        escape = XP if 2 * dx <= size_x else XN
    elif dy != 0:
        escape = YP if 2 * dy <= size_y else YN
    else:
        escape = NIC

    return tuple(sorted(minimal)), escape


def route_mask(minimal):
    mask = 0
    for output in minimal:
        mask |= 1 << output
    return mask


# allocation eligibility

def escape_need(input_port, escape_output):
    """Free escape slots a VC0 packet needs downstream: 1 to continue in its ring, 2 to enter one."""
    if OPPOSITE.get(input_port) == escape_output:
        return 1
    return 2


def credit_check(packet_vc, output, out_vc, input_port, escape_output, free_escape, free_shared, ejection_credits=0):
    if output == NIC:
        return out_vc == packet_vc and ejection_credits >= 1
    if out_vc == 0:
        if output != escape_output:
            return False
        if packet_vc == 0:
            return free_escape >= escape_need(input_port, escape_output)
        return free_escape >= 2
    return packet_vc == out_vc and free_shared >= 1


# order among equally free minimal outputs: plus direction first, then X before Y
TIE_ORDER = (XP, YP, XN, YN)


def offer(packet_vc, input_port, minimal, escape_output, outputs):
    """Output and output VC that an input offers its packet to, or None.

    outputs maps an output number to a dict with keys usable (free or sending its
    tail, not held, link UP), free_escape, free_shared and, for the NIC, ejection_credits.
    """
    def usable(output):
        return outputs[output]["usable"]

    if packet_vc != 0:
        candidates = []
        for output in minimal:
            state = outputs[output]
            if usable(output) and credit_check(packet_vc, output, packet_vc, input_port, escape_output,
                                               state.get("free_escape", 0), state.get("free_shared", 0),
                                               state.get("ejection_credits", 0)):
                candidates.append(output)
        if candidates:
            if candidates == [NIC]:
                return NIC, packet_vc
            return max(candidates, key=lambda o: (outputs[o]["free_shared"], -TIE_ORDER.index(o))), packet_vc
        if escape_output == NIC:
            return None
        state = outputs[escape_output]
        if usable(escape_output) and credit_check(packet_vc, escape_output, 0, input_port, escape_output,
                                                  state["free_escape"], state["free_shared"]):
            return escape_output, 0
        return None

    state = outputs[escape_output]
    if not usable(escape_output):
        return None
    if credit_check(0, escape_output, 0, input_port, escape_output, state.get("free_escape", 0),
                    state.get("free_shared", 0), state.get("ejection_credits", 0)):
        return escape_output, 0
    return None


# crc

def crc16_bits(bits, crc=CRC_INIT):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_bytes(data, crc=CRC_INIT):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return crc16_bits(bits, crc)


def message_bits(w0_data, w1_data, w0_ctl):
    value = (w1_data << 79) | (w0_data << 15) | (w0_ctl & 0x7FFF)
    return [(value >> (CRC_MESSAGE_BITS - 1 - i)) & 1 for i in range(CRC_MESSAGE_BITS)]


def pair_crc(w0_data, w1_data, w0_ctl):
    return crc16_bits(message_bits(w0_data, w1_data, w0_ctl))


# pair format

def _control(kind, head=0, tail=0, vc=0, poison=0, return_escape=0, return_shared=0):
    return (1 | (kind << 1) | (head << 3) | (tail << 4) | (vc << 5) | (poison << 8)
            | (return_escape << 9) | (return_shared << 10))


def _finish(w0_data, w1_data, w0_ctl):
    crc = pair_crc(w0_data, w1_data, w0_ctl)
    w0_ctl |= (crc >> 15) << 15
    w1_ctl = (crc & 0x7FFF) << 1
    return (w0_data, w0_ctl), (w1_data, w1_ctl)


def encode_idle(return_escape=0, return_shared=0):
    return _finish(0, 0, _control(KIND_IDLE, return_escape=return_escape, return_shared=return_shared))


def encode_init(epoch, ack, ack_epoch, free_escape, free_shared, return_escape=0, return_shared=0):
    if not ack and ack_epoch:
        raise ValueError("ack epoch must be 0 without ack")
    if not (0 <= epoch < 8 and 0 <= ack_epoch < 8 and 0 <= free_escape <= ESCAPE_SLOTS
            and 0 <= free_shared <= SHARED_SLOTS):
        raise ValueError("INIT field out of range")
    data = epoch | (int(ack) << 3) | (ack_epoch << 4) | (free_escape << 8) | (free_shared << 12)
    return _finish(data, 0, _control(KIND_INIT, return_escape=return_escape, return_shared=return_shared))


def encode_flit(data, head, tail, vc, poison=0, return_escape=0, return_shared=0):
    if not 0 <= vc < VC_COUNT:
        raise ValueError("vc out of range")
    w0_data = data & ((1 << 64) - 1)
    w1_data = (data >> 64) & ((1 << 64) - 1)
    return _finish(w0_data, w1_data, _control(KIND_FLIT, int(head), int(tail), vc, int(poison),
                                              return_escape, return_shared))


def decode(pair):
    """Decode a pair into a dict, or raise PairError for what the receiver counts as a CRC failure."""
    (w0_data, w0_ctl), (w1_data, w1_ctl) = pair
    if w0_ctl & 1 != 1 or w1_ctl & 1 != 0:
        raise PairError("first-word bit")
    crc = ((w0_ctl >> 15) << 15) | (w1_ctl >> 1)
    if crc != pair_crc(w0_data, w1_data, w0_ctl):
        raise PairError("crc")

    kind = (w0_ctl >> 1) & 3
    if kind == 3:
        raise PairError("kind")
    fields = {
        "kind": kind,
        "return_escape": (w0_ctl >> 9) & 1,
        "return_shared": (w0_ctl >> 10) & 1,
    }
    if kind == KIND_FLIT:
        fields.update(head=(w0_ctl >> 3) & 1, tail=(w0_ctl >> 4) & 1, vc=(w0_ctl >> 5) & 7,
                      poison=(w0_ctl >> 8) & 1, data=(w1_data << 64) | w0_data)
    elif kind == KIND_INIT:
        fields.update(epoch=w0_data & 7, ack=(w0_data >> 3) & 1, ack_epoch=(w0_data >> 4) & 7,
                      free_escape=(w0_data >> 8) & 3, free_shared=(w0_data >> 12) & 15)
    return fields


# latency

LATENCY_SEGMENTS = (
    ("capture, pairing, CRC and FIFO write", 4, "link"),
    ("write pointer into the core", 3, "core"),
    ("FIFO read to transmit FIFO write", 10, "core"),
    ("write pointer into the transmit domain", 3, "link"),
    ("read and first word out", 3, "link"),
)


def latency_table(mode):
    rows = []
    for name, cycles, clock in LATENCY_SEGMENTS:
        period = CORE_PERIOD_NS if clock == "core" else LINK_PERIOD_NS[mode]
        rows.append((name, cycles, clock, cycles * period))
    total = sum(row[3] for row in rows)
    return rows, total


def latency_margin(mode):
    return LATENCY_LIMIT_NS[mode] - latency_table(mode)[1]


if __name__ == "__main__":
    for mode in ("FAST", "COMPAT"):
        rows, total = latency_table(mode)
        for name, cycles, clock, time in rows:
            print(f"{mode:7} {name:40} {cycles:2} {clock:4} {time:5.1f}")
        print(f"{mode:7} total {total:.1f} ns, limit {LATENCY_LIMIT_NS[mode]:.0f} ns")
