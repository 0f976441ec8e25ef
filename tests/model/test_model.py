# idetx model self-test

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import idetx_model as model
import gen_vectors

FIXTURE = os.path.join(ROOT, "tests", "fixtures", "gcm_aes256_vectors.txt")
VECTORS = os.path.join(ROOT, "tests", "cases", "model_vectors.vec")

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed
    global failed
    if condition:
        passed += 1
        print(f"ok    {name}")
    else:
        failed += 1
        print(f"FAIL  {name} {detail}")


def run_group(function):
    # a crash counts as one failure of its group
    print(f"-- {function.__name__}")
    try:
        function()
    except Exception as error:
        check(function.__name__, False, f"raised {error!r}")


# Published vectors

def read_fixture():
    cases = {}
    current = None
    with open(FIXTURE) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "case":
                current = fields[1]
                cases[current] = {}
                continue
            cases[current][fields[0]] = bytes.fromhex(fields[1] if len(fields) > 1 else "")
    return cases


def test_gcm_core():
    cases = read_fixture()
    check("fixture holds cases 13 to 16", sorted(cases) == ["13", "14", "15", "16"], sorted(cases))
    for number, case in sorted(cases.items()):
        ciphertext = model.ctr_xor(case["plaintext"], case["keystream"])
        check(f"case {number} CTR XOR", ciphertext == case["ciphertext"], ciphertext.hex())
        digest = model.ghash(case["h"], case["aad"], case["ciphertext"])
        check(f"case {number} GHASH", digest == case["ghash"], digest.hex())
        tag = model.gcm_tag(case["h"], case["ekj0"], case["aad"], case["ciphertext"])
        check(f"case {number} tag", tag == case["tag"], tag.hex())


def test_power_sum():
    # GHASH as the sum of X_i * H^(n-i+1), the form that the H-power tables use
    case = read_fixture()["16"]
    h = int.from_bytes(case["h"], "big")
    length_block = (8 * len(case["aad"])) << 64 | (8 * len(case["ciphertext"]))
    blocks = model.to_blocks(case["aad"]) + model.to_blocks(case["ciphertext"]) + [length_block]
    powers = [h]
    while len(powers) < len(blocks):
        powers.append(model.gf_multiply(powers[-1], h))
    total = 0
    for index, block in enumerate(blocks):
        total ^= model.gf_multiply(block, powers[len(blocks) - 1 - index])
    check("case 16 GHASH as a power sum", total.to_bytes(16, "big") == case["ghash"])
    one = 1 << 127
    check("multiply by one", model.gf_multiply(h, one) == h and model.gf_multiply(one, h) == h)


def gf_order(bus):
    # coefficient of x^(8b+t) is bus bit 8b+7-t
    value = 0
    for b in range(16):
        for t in range(8):
            value |= ((bus >> (8 * b + 7 - t)) & 1) << (8 * b + t)
    return value


def polynomial_multiply(x, y):
    # carry-less product reduced by x^128+x^7+x^2+x+1
    product = 0
    for i in range(128):
        if (y >> i) & 1:
            product ^= x << i
    for i in range(254, 127, -1):
        if (product >> i) & 1:
            product ^= (1 << i) | (0x87 << (i - 128))
    return product


def polynomial_mac(hash_key, ekj0, dwords, header_dwords):
    # second route: GHASH in GF order over bus-order blocks, as the RTL computes it
    header = dwords[:header_dwords] + [0] * (4 - header_dwords)
    payload = dwords[header_dwords:]
    payload += [0] * (-len(payload) % 4)
    blocks = [model.bytes_to_bus(model.dwords_to_bytes(header))]
    for start in range(0, len(payload), 4):
        blocks.append(model.bytes_to_bus(model.dwords_to_bytes(payload[start:start + 4])))
    lengths = (32 * header_dwords).to_bytes(8, "big") + (32 * (len(dwords) - header_dwords)).to_bytes(8, "big")
    blocks.append(model.bytes_to_bus(lengths))
    h = gf_order(hash_key)
    power = h
    total = 0
    for block in reversed(blocks):
        total ^= polynomial_multiply(gf_order(block), power)
        power = polynomial_multiply(power, h)
    tag = gf_order(total) ^ ekj0
    return tag & ((1 << 96) - 1)


def test_gf_order_route():
    case = read_fixture()["16"]
    h = gf_order(model.bytes_to_bus(case["h"]))
    blocks = model.to_blocks(case["aad"]) + model.to_blocks(case["ciphertext"])
    blocks.append((8 * len(case["aad"])) << 64 | (8 * len(case["ciphertext"])))
    power = h
    total = 0
    for block in reversed(blocks):
        bus = model.bytes_to_bus(block.to_bytes(16, "big"))
        total ^= polynomial_multiply(gf_order(bus), power)
        power = polynomial_multiply(power, h)
    digest = gf_order(total)
    check("case 16 GHASH in GF order", digest == model.bytes_to_bus(case["ghash"]), f"{digest:032x}")
    engine = fresh_engine()
    tlp = make_tlp(WRITE64_LEN128, 128)
    dwords = WRITE64_LEN128 + [payload_dword(p) ^ keystream_dword(p) for p in range(128)]
    mac = polynomial_mac(HASH_KEY, EKJ0, dwords, 4)
    check("128-dword TLP MAC in GF order", mac == engine.process(tlp).mac == MAC_WRITE64_LEN128, f"{mac:024x}")


# Hand-worked TLPs

def payload_dword(index):
    return (0x9E3779B9 * (index + 1)) & model.DWORD_MASK


def keystream_dword(index):
    return ((0x7F4A7C15 * (index + 3)) ^ 0xA5A5A5A5) & model.DWORD_MASK


def keystream_beats(count):
    return model.pack_beats([keystream_dword(index) for index in range(8 * count)])


def frame(dwords, junk=0):
    # input beats with correct sop, eop and dwen, junk in the disabled lanes
    packed = model.pack_beats(dwords)
    last_count = len(dwords) - 8 * (len(packed) - 1)
    beats = []
    for index, data in enumerate(packed):
        last = index == len(packed) - 1
        dwen = model.lane_mask(last_count) if last else 0xFF
        if last:
            data |= junk & ~((1 << (32 * last_count)) - 1) & ((1 << 256) - 1)
        beats.append(model.InputBeat(data=data, sop=index == 0, eop=last, dwen=dwen))
    return beats


def make_tlp(header, payload_length, slot=0, stream=0x11, junk=0):
    dwords = header + [payload_dword(index) for index in range(payload_length)]
    ks_count = model.ceil_div(payload_length, 8)
    return model.Tlp(beats=frame(dwords, junk), slot=slot, stream=stream, ekj0=EKJ0,
                     ks_beats=ks_count, keystream=keystream_beats(ks_count))


def expected_beat(dwords):
    return model.pack_beats(dwords)[0]


def mac_dwords(mac):
    return [(mac >> (32 * q)) & model.DWORD_MASK for q in range(3)]


def fresh_engine():
    engine = model.Engine()
    engine.load_key(0, HASH_KEY)
    return engine


JUNK = int("deadbeef" * 8, 16)

# headers: memory write 3DW Length 1, memory write 4DW Length 4, memory read 3DW Length 16,
# memory read 4DW Length 0, memory write 4DW Length 128, memory write 3DW Length 20
WRITE32_LEN1 = [0x01000040, 0x0F0A0001, 0x00100080]
WRITE64_LEN4 = [0x04000060, 0xFF0B0001, 0x00000000, 0x00200080]
READ32_LEN16 = [0x10000000, 0xFF0C0001, 0x00300080]
READ64_LEN0 = [0x00000020, 0xFF0D0001, 0x01000000, 0x00400080]
WRITE64_LEN128 = [0x80000060, 0xFF0E0001, 0x00000000, 0x00500080]
WRITE32_LEN20 = [0x14000040, 0xFF0F0001, 0x00600080]

# expected MACs (96-bit bus value), from an AES-GCM library run with the key and IV of case 15
MAC_WRITE32_LEN1 = 0xB41FC509A602DFAF8E9980E3
MAC_WRITE64_LEN4 = 0x35CD5055FC00968A0CFEE5DB
MAC_READ32_LEN16 = 0xD6C29B038F8039BDC2C08F45
MAC_READ64_LEN0 = 0xD177ABA0CF531BAD3823F77E
MAC_WRITE64_LEN128 = 0xB84B13E0FCF210DA0FF50DC3

HASH_KEY = 0
EKJ0 = 0


def test_header_parse():
    cases = [
        ("3DW write Length 1", 0x01000040, (3, 1, False)),
        ("4DW read Length 16", 0x10000020, (4, 0, False)),
        ("3DW write Length 0", 0x00000040, (3, 1024, True)),
        ("4DW write Length 256", 0x00010060, (4, 256, True)),
        ("4DW write Length 129", 0x81000060, (4, 129, True)),
        ("4DW write Length 128", 0x80000060, (4, 128, False)),
        ("TLP prefix", 0x00000090, (3, 0, True)),
    ]
    for name, dword0, expected in cases:
        header = model.parse_header(dword0)
        result = (header.header_dwords, header.payload_dwords, header.malformed)
        check(f"parse {name}", result == expected, result)


def test_write_3dw_one_dword():
    engine = fresh_engine()
    result = engine.process(make_tlp(WRITE32_LEN1, 1, stream=0x5A, junk=JUNK))
    cipher = payload_dword(0) ^ keystream_dword(0)
    beat = expected_beat(WRITE32_LEN1 + [cipher] + mac_dwords(MAC_WRITE32_LEN1))
    check("3DW write, 1 dword: sent", result.outcome == "sent", result.outcome)
    check("3DW write, 1 dword: MAC", result.mac == MAC_WRITE32_LEN1, f"{result.mac:024x}")
    check("3DW write, 1 dword: one beat", len(result.beats) == 1)
    only = result.beats[0]
    check("3DW write, 1 dword: data", only.data == beat, f"{only.data:064x}")
    check("3DW write, 1 dword: framing", (only.sop, only.eop, only.dwen, only.stream) == (True, True, 0x7F, 0x5A))


def test_write_4dw_four_dwords():
    engine = fresh_engine()
    result = engine.process(make_tlp(WRITE64_LEN4, 4))
    cipher = [payload_dword(p) ^ keystream_dword(p) for p in range(4)]
    mac = mac_dwords(MAC_WRITE64_LEN4)
    check("4DW write, 4 dwords: MAC", result.mac == MAC_WRITE64_LEN4, f"{result.mac:024x}")
    check("4DW write, 4 dwords: two beats", len(result.beats) == 2)
    first = expected_beat(WRITE64_LEN4 + cipher)
    second = expected_beat(mac)
    check("4DW write, 4 dwords: data", [beat.data for beat in result.beats] == [first, second])
    check("4DW write, 4 dwords: dwen", [beat.dwen for beat in result.beats] == [0xFF, 0x07])
    check("4DW write, 4 dwords: sop and eop", [(beat.sop, beat.eop) for beat in result.beats] == [(True, False), (False, True)])


def test_reads():
    engine = fresh_engine()
    read = make_tlp(READ32_LEN16, 0, junk=JUNK)
    check("3DW read, Length 16: no keystream", read.ks_beats == 0)
    result = engine.process(read)
    beat = expected_beat(READ32_LEN16 + mac_dwords(MAC_READ32_LEN16))
    check("3DW read, Length 16: MAC", result.mac == MAC_READ32_LEN16, f"{result.mac:024x}")
    check("3DW read, Length 16: beat", [(b.data, b.dwen) for b in result.beats] == [(beat, 0x3F)])
    result = engine.process(make_tlp(READ64_LEN0, 0))
    beat = expected_beat(READ64_LEN0 + mac_dwords(MAC_READ64_LEN0))
    check("4DW read, Length 0: MAC", result.mac == MAC_READ64_LEN0, f"{result.mac:024x}")
    check("4DW read, Length 0: beat", [(b.data, b.dwen) for b in result.beats] == [(beat, 0x7F)])


def test_write_128_dwords():
    engine = fresh_engine()
    tlp = make_tlp(WRITE64_LEN128, 128)
    check("4DW write, 128 dwords: 17 input beats, 16 keystream beats", (len(tlp.beats), tlp.ks_beats) == (17, 16))
    check("4DW write, 128 dwords: last input dwen", tlp.beats[-1].dwen == 0x0F)
    result = engine.process(tlp)
    check("4DW write, 128 dwords: MAC", result.mac == MAC_WRITE64_LEN128, f"{result.mac:024x}")
    check("4DW write, 128 dwords: 17 output beats", len(result.beats) == 17)
    mac = mac_dwords(MAC_WRITE64_LEN128)
    mismatches = 0
    for index, beat in enumerate(result.beats):
        for lane in range(8):
            position = 8 * index + lane
            if position < 4:
                expected = WRITE64_LEN128[position]
            elif position < 132:
                expected = payload_dword(position - 4) ^ keystream_dword(position - 4)
            elif position < 135:
                expected = mac[position - 132]
            else:
                expected = 0
            mismatches += model.beat_dwords(beat.data)[lane] != expected
    check("4DW write, 128 dwords: every lane", mismatches == 0, f"{mismatches} lanes differ")
    dwens = [beat.dwen for beat in result.beats]
    check("4DW write, 128 dwords: dwen", dwens == [0xFF] * 16 + [0x7F], dwens)
    flags = [(beat.sop, beat.eop) for beat in result.beats]
    check("4DW write, 128 dwords: sop and eop", flags == [(True, False)] + [(False, False)] * 15 + [(False, True)])


def test_drops():
    engine = fresh_engine()
    tlp = make_tlp([0x00000040, 0xFF100001, 0x00700080], 1024)
    check("write Length 0: 129 beats, 128 keystream beats", (len(tlp.beats), tlp.ks_beats) == (129, 128))
    result = engine.process(tlp)
    check("write Length 0: dropped as malformed", (result.outcome, result.errors) == ("dropped", ["malformed"]), result)
    result = engine.process(make_tlp([0x81000060, 0xFF110001, 0x00000000, 0x00800080], 129))
    check("write Length 129: dropped as malformed", (result.outcome, result.errors) == ("dropped", ["malformed"]))
    result = engine.process(make_tlp(WRITE32_LEN1, 1, slot=3))
    check("unloaded slot: dropped", (result.outcome, result.errors) == ("dropped", ["slot"]))
    engine.present_key(3, HASH_KEY)
    result = engine.process(make_tlp(WRITE32_LEN1, 1, slot=3))
    check("pending slot: dropped", (result.outcome, result.errors) == ("dropped", ["slot"]))
    engine.complete_key(3)
    result = engine.process(make_tlp(WRITE32_LEN1, 1, slot=3))
    check("slot after its load: sent", (result.outcome, result.mac) == ("sent", MAC_WRITE32_LEN1))
    check("drop counter and sticky bits", (engine.drop_count, engine.error_bits) == (4, {"malformed", "slot"}))
    check("stream goes on after drops", not engine.halted and engine.sent_count == 1)


def test_fatal_early_eop():
    engine = fresh_engine()
    ahead = engine.process(make_tlp(WRITE32_LEN1, 1))
    tlp = make_tlp(WRITE32_LEN20, 20)
    check("3DW write, 20 dwords: 3 input beats", len(tlp.beats) == 3)
    tlp.beats = tlp.beats[:2]
    tlp.beats[1].eop = True
    offending = engine.process(tlp)
    behind = engine.process(make_tlp(READ32_LEN16, 0))
    check("TLP ahead of the error is sent", (ahead.outcome, ahead.mac) == ("sent", MAC_WRITE32_LEN1))
    check("early eop is fatal", (offending.outcome, offending.errors) == ("fatal", ["framing"]), offending)
    check("TLP behind the error is discarded", behind.outcome == "halted" and not behind.beats)
    check("block halted", engine.halted and engine.error_bits == {"framing"})


def test_other_fatal_errors():
    cases = []
    late = make_tlp(WRITE32_LEN1, 1)
    late.beats[0].eop = False
    late.beats.append(model.InputBeat(data=0, sop=False, eop=True, dwen=0x01))
    cases.append(("missing eop", late, ["framing"]))
    early_sop = make_tlp(WRITE32_LEN20, 20)
    early_sop.beats[1].sop = True
    cases.append(("sop inside a TLP", early_sop, ["framing"]))
    no_sop = make_tlp(WRITE32_LEN1, 1)
    no_sop.beats[0].sop = False
    cases.append(("missing sop", no_sop, ["framing"]))
    holes = make_tlp(WRITE32_LEN20, 20)
    holes.beats[0].dwen = 0x7F
    cases.append(("dwen before the last beat", holes, ["framing"]))
    short_last = make_tlp(WRITE32_LEN20, 20)
    short_last.beats[2].dwen = 0x3F
    cases.append(("dwen of the last beat", short_last, ["framing"]))
    count = make_tlp(WRITE32_LEN20, 20)
    count.ks_beats = 2
    cases.append(("keystream count in the tag", count, ["tag_count"]))
    dropped_late = make_tlp(WRITE32_LEN20, 20, slot=6)
    dropped_late.beats[2].eop = False
    cases.append(("framing error after a drop", dropped_late, ["slot", "framing"]))
    for name, tlp, errors in cases:
        engine = fresh_engine()
        result = engine.process(tlp)
        check(f"fatal: {name}", (result.outcome, result.errors) == ("fatal", errors), result.errors)


# STATUS and the drain state

def test_status_idle():
    engine = model.Engine()
    check("STATUS after a core reset", engine.status() == model.STATUS_IDLE, f"{engine.status():08x}")
    engine.load_key(0, HASH_KEY)
    check("slot 0 loaded, idle", engine.status() == 0x0000_0104, f"{engine.status():08x}")

    # a sent TLP counts from its first beat until it leaves, also while credit holds it
    first = make_tlp(WRITE32_LEN1, 1)
    second = make_tlp(READ32_LEN16, 0)
    engine.accept_first_beat(first)
    check("first beat accepted: not idle", not engine.status() & model.STATUS_IDLE)
    engine.process(first)
    engine.accept_first_beat(second)
    engine.process(second)
    check("two TLPs sent, none left: not idle", not engine.idle())
    engine.leave()
    check("one TLP left: not idle", not engine.idle())
    engine.leave()
    check("both left: idle", engine.idle())

    # a dropped TLP counts until its last beat
    dropped = make_tlp(WRITE32_LEN20, 20, slot=6)
    engine.accept_first_beat(dropped)
    check("dropped TLP before its last beat: not idle", not engine.idle())
    result = engine.process(dropped)
    check("dropped TLP after its last beat: idle", result.outcome == "dropped" and engine.idle())

    # a key load counts from its presentation, before KEY_BUSY
    engine.present_key(3, HASH_KEY)
    check("load presented: pending, not busy, not idle", engine.status() == 0x0008_0100, f"{engine.status():08x}")
    engine.take_key(3)
    check("load taken: busy, not idle", engine.status() == 0x0008_0102, f"{engine.status():08x}")
    engine.complete_key(3)
    check("load done: idle", engine.status() == 0x0000_0904, f"{engine.status():08x}")
    engine.present_key(4, HASH_KEY)
    engine.present_key(5, HASH_KEY)
    engine.take_key(4)
    engine.complete_key(4)
    check("second load queued: not idle", engine.status() == 0x0020_1900, f"{engine.status():08x}")
    engine.take_key(5)
    engine.complete_key(5)
    check("queued load done: idle", engine.idle())


def test_halt_idle():
    engine = fresh_engine()
    ahead = make_tlp(WRITE32_LEN1, 1)
    engine.accept_first_beat(ahead)
    engine.process(ahead)
    offending = make_tlp(WRITE32_LEN20, 20)
    offending.beats[1].sop = True
    engine.accept_first_beat(offending)
    result = engine.process(offending)
    check("fatal TLP: halted, TLP ahead not left, not idle",
          result.outcome == "fatal" and engine.status() & 0x7 == model.STATUS_HALTED, f"{engine.status():08x}")
    behind = make_tlp(WRITE32_LEN1, 1)
    engine.accept_first_beat(behind)
    engine.process(behind)
    engine.leave()
    check("TLP ahead left: halted and idle", engine.status() & 0x7 == model.STATUS_HALTED | model.STATUS_IDLE,
          f"{engine.status():08x}")
    engine.present_key(2, HASH_KEY)
    check("load while halted: not idle", not engine.idle())
    engine.take_key(2)
    engine.complete_key(2)
    check("load while halted done: idle", engine.idle() and engine.halted)

    # nothing ahead: idle from the fatal beat on
    engine = fresh_engine()
    offending = make_tlp(WRITE32_LEN1, 1)
    offending.beats[0].sop = False
    engine.accept_first_beat(offending)
    engine.process(offending)
    check("fatal TLP alone: halted and idle", engine.halted and engine.idle())
    behind = make_tlp(READ32_LEN16, 0)
    engine.accept_first_beat(behind)
    check("first beat after the fatal one: still idle", engine.idle())

    # a core reset ends the halt, every count and every load
    ahead = make_tlp(WRITE32_LEN1, 1)
    engine = fresh_engine()
    engine.accept_first_beat(ahead)
    engine.process(ahead)
    engine.present_key(1, HASH_KEY)
    engine.core_reset()
    check("core reset: STATUS 00000004", engine.status() == model.STATUS_IDLE, f"{engine.status():08x}")


# Vector file

def test_vector_file():
    with open(VECTORS) as handle:
        committed = handle.read()
    check("vector file is up to date", committed == gen_vectors.generate(), "run python3 model/gen_vectors.py")
    check("vector file under 300 kB", len(committed.encode()) < 300_000, len(committed))
    widths = {"H": [1, 32], "W": [0], "T": [1, 2, 32, 0], "I": [64, 1, 1, 2], "S": [64],
              "O": [64, 1, 1, 2, 2], "M": [24], "D": [0]}
    engine = model.Engine()
    keys = {}
    outcomes = {"sent": 0, "dropped": 0}
    mismatches = 0
    route_mismatches = 0
    records = [line.split() for line in committed.splitlines() if line and not line.startswith("#")]
    bad_fields = [r for r in records if r[0] not in widths or len(r) != len(widths[r[0]]) + 1
                  or any(w and len(f) != w for f, w in zip(r[1:], widths[r[0]]))]
    check("vector records well formed", not bad_fields, bad_fields[:3])
    index = 0
    while index < len(records):
        kind = records[index][0]
        if kind == "H":
            keys[int(records[index][1])] = int(records[index][2], 16)
            engine.load_key(int(records[index][1]), int(records[index][2], 16))
            index += 1
            continue
        if kind == "W":
            index += 1
            continue
        tag = records[index]
        index += 1
        tlp = model.Tlp(beats=[], slot=int(tag[1]), stream=int(tag[2], 16), ekj0=int(tag[3], 16),
                        ks_beats=int(tag[4]))
        expected_out = []
        expected = None
        while index < len(records) and records[index][0] in "ISOMD":
            fields = records[index]
            if fields[0] == "I":
                tlp.beats.append(model.InputBeat(int(fields[1], 16), fields[2] == "1", fields[3] == "1", int(fields[4], 16)))
            elif fields[0] == "S":
                tlp.keystream.append(int(fields[1], 16))
            elif fields[0] == "O":
                expected_out.append((int(fields[1], 16), fields[2] == "1", fields[3] == "1", int(fields[4], 16), int(fields[5], 16)))
            elif fields[0] == "M":
                expected = ("sent", int(fields[1], 16))
            else:
                expected = ("dropped", fields[1])
            index += 1
        result = engine.process(tlp)
        outcomes[result.outcome] = outcomes.get(result.outcome, 0) + 1
        if result.outcome == "sent":
            got = ("sent", result.mac)
            got_out = [(b.data, b.sop, b.eop, b.dwen, b.stream) for b in result.beats]
        else:
            got = (result.outcome, result.errors[0] if result.errors else "")
            got_out = []
        mismatches += got != expected or got_out != expected_out
        if expected[0] == "sent":
            header = model.parse_header(tlp.beats[0].data & model.DWORD_MASK)
            dwords = [d for beat in tlp.beats for d in model.beat_dwords(beat.data)][:header.data_dwords]
            key_dwords = [d for beat in tlp.keystream for d in model.beat_dwords(beat)]
            for p in range(header.payload_dwords):
                dwords[header.header_dwords + p] ^= key_dwords[p]
            mac = polynomial_mac(keys[tlp.slot], tlp.ekj0, dwords, header.header_dwords)
            route_mismatches += mac != expected[1]
    check("vector file replays through the model", mismatches == 0, f"{mismatches} TLPs differ")
    check("vector file MACs in GF order", route_mismatches == 0, f"{route_mismatches} MACs differ")
    check("vector file has sent and dropped TLPs", outcomes["sent"] >= 30 and outcomes["dropped"] >= 3, outcomes)


def main():
    global HASH_KEY
    global EKJ0
    try:
        case = read_fixture()["15"]
        HASH_KEY = model.bytes_to_bus(case["h"])
        EKJ0 = model.bytes_to_bus(case["ekj0"])
    except Exception as error:
        check("read the fixture", False, f"raised {error!r}")
    for function in [test_gcm_core, test_power_sum, test_gf_order_route, test_header_parse, test_write_3dw_one_dword,
                     test_write_4dw_four_dwords, test_reads, test_write_128_dwords, test_drops,
                     test_fatal_early_eop, test_other_fatal_errors, test_status_idle, test_halt_idle,
                     test_vector_file]:
        run_group(function)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
