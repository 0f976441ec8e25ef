# idetx reference model

from dataclasses import dataclass
from dataclasses import field

BEAT_DWORDS = 8
DWORD_MASK = 0xFFFFFFFF
MAC_DWORDS = 3
MAC_BYTES = 4 * MAC_DWORDS
MAX_PAYLOAD_DWORDS = 128
REDUCTION = 0xE1 << 120

# STATUS fields
STATUS_HALTED = 1 << 0
STATUS_KEY_BUSY = 1 << 1
STATUS_IDLE = 1 << 2


# GCM core on byte strings (first byte of a block first)

def gf_multiply(x, y):
    # GCM bit order: x^0 is the most significant bit of the 128-bit integer
    product = 0
    value = x
    for i in range(128):
        if (y >> (127 - i)) & 1:
            product ^= value
        if value & 1:
            value = (value >> 1) ^ REDUCTION
        else:
            value >>= 1
    return product


def to_blocks(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[start:start + 16], "big") for start in range(0, len(padded), 16)]


def ghash(hash_key, aad, ciphertext):
    h = int.from_bytes(hash_key, "big")
    length_block = (8 * len(aad)) << 64 | (8 * len(ciphertext))
    accumulator = 0
    for block in to_blocks(aad) + to_blocks(ciphertext) + [length_block]:
        accumulator = gf_multiply(accumulator ^ block, h)
    return accumulator.to_bytes(16, "big")


def gcm_tag(hash_key, ekj0, aad, ciphertext):
    digest = ghash(hash_key, aad, ciphertext)
    return bytes(a ^ b for a, b in zip(digest, ekj0))


def ctr_xor(data, keystream):
    if len(keystream) < len(data):
        raise ValueError("keystream shorter than data")
    return bytes(a ^ b for a, b in zip(data, keystream))


# Bus packing

def bus_to_bytes(value, width):
    # bus byte b is bits [8b+7:8b]
    return value.to_bytes(width, "little")


def bytes_to_bus(data):
    return int.from_bytes(data, "little")


def beat_dwords(beat):
    return [(beat >> (32 * lane)) & DWORD_MASK for lane in range(BEAT_DWORDS)]


def dwords_to_bytes(dwords):
    return b"".join(dword.to_bytes(4, "little") for dword in dwords)


def bytes_to_dwords(data):
    return [int.from_bytes(data[start:start + 4], "little") for start in range(0, len(data), 4)]


def pack_beats(dwords):
    # split into beats, lanes beyond the last dword are zero
    beats = []
    for start in range(0, len(dwords), BEAT_DWORDS):
        beat = 0
        for lane, dword in enumerate(dwords[start:start + BEAT_DWORDS]):
            beat |= dword << (32 * lane)
        beats.append(beat)
    return beats


def lane_mask(count):
    return (1 << count) - 1


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# TLP records

@dataclass
class InputBeat:
    data: int
    sop: bool
    eop: bool
    dwen: int


@dataclass
class Tlp:
    beats: list
    slot: int
    stream: int
    ekj0: int
    ks_beats: int
    keystream: list = field(default_factory=list)
    counted: bool = False


@dataclass
class OutputBeat:
    data: int
    sop: bool
    eop: bool
    dwen: int
    stream: int


@dataclass
class Result:
    outcome: str
    errors: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    mac: int = 0


@dataclass
class Header:
    fmt: int
    type: int
    length: int
    header_dwords: int
    payload_dwords: int
    data_dwords: int
    input_beats: int
    keystream_beats: int
    malformed: bool


def parse_header(dword0):
    fmt = (dword0 >> 5) & 0x7
    tlp_type = dword0 & 0x1F
    length = ((dword0 >> 16) & 0x3) << 8 | (dword0 >> 24) & 0xFF
    header_dwords = 4 if fmt & 0x1 else 3
    payload_dwords = 0
    if fmt & 0x2:
        payload_dwords = length if length else 1024
    data_dwords = header_dwords + payload_dwords
    malformed = payload_dwords > MAX_PAYLOAD_DWORDS or bool(fmt & 0x4)
    return Header(fmt=fmt,
                  type=tlp_type,
                  length=length,
                  header_dwords=header_dwords,
                  payload_dwords=payload_dwords,
                  data_dwords=data_dwords,
                  input_beats=ceil_div(data_dwords, BEAT_DWORDS),
                  keystream_beats=ceil_div(payload_dwords, BEAT_DWORDS),
                  malformed=malformed)


def encrypt_tlp(dwords, header, keystream, hash_key, ekj0, stream):
    # XOR the payload, hash header and ciphertext, append the MAC
    header_bytes = dwords_to_bytes(dwords[:header.header_dwords])
    payload_bytes = dwords_to_bytes(dwords[header.header_dwords:])
    keystream_bytes = b"".join(bus_to_bytes(beat, 32) for beat in keystream)
    ciphertext = ctr_xor(payload_bytes, keystream_bytes)
    tag = gcm_tag(bus_to_bytes(hash_key, 16), bus_to_bytes(ekj0, 16), header_bytes, ciphertext)
    mac_bytes = tag[:MAC_BYTES]

    # build the output beats
    output_dwords = dwords[:header.header_dwords] + bytes_to_dwords(ciphertext) + bytes_to_dwords(mac_bytes)
    packed = pack_beats(output_dwords)
    last_count = len(output_dwords) - BEAT_DWORDS * (len(packed) - 1)
    beats = []
    for index, data in enumerate(packed):
        last = index == len(packed) - 1
        beats.append(OutputBeat(data=data,
                                sop=index == 0,
                                eop=last,
                                dwen=lane_mask(last_count) if last else 0xFF,
                                stream=stream))
    return beats, bytes_to_bus(mac_bytes)


# Engine state and TLP processing

class Engine:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.hash_keys = {}
        self.staged_keys = {}
        self.pending = set()
        self.loading = None
        self.halted = False
        self.drop_count = 0
        self.sent_count = 0
        self.error_bits = set()
        self.counted_tlps = 0
        self.leaving = []

    def present_key(self, slot, hash_key):
        self.pending.add(slot)
        self.staged_keys[slot] = hash_key

    def take_key(self, slot):
        # the sequencer takes H: KEY_BUSY rises and the slot is no longer valid
        self.loading = slot

    def complete_key(self, slot):
        self.hash_keys[slot] = self.staged_keys.pop(slot)
        self.pending.discard(slot)
        if self.loading == slot:
            self.loading = None

    def load_key(self, slot, hash_key):
        self.present_key(slot, hash_key)
        self.take_key(slot)
        self.complete_key(slot)

    def slot_ready(self, slot):
        return slot in self.hash_keys and slot not in self.pending

    def halt(self, errors):
        self.halted = True
        self.error_bits.update(errors)
        return Result(outcome="fatal", errors=errors)

    # Drain state
    # A TLP counts from its first beat until it leaves on the link layer, or until its last beat when
    # it is dropped or holds the fatal beat. Beats after a fatal beat never count. Events are applied
    # in the order of their edges, and the edges at which STATUS shows them are given in the
    # interface specification.

    def accept_first_beat(self, tlp):
        tlp.counted = not self.halted
        self.counted_tlps += tlp.counted

    def leave(self):
        # last beat of the oldest sent TLP taken by the link layer
        tlp = self.leaving.pop(0)
        tlp.counted = False
        self.counted_tlps -= 1

    def idle(self):
        # a running load keeps its slot pending until it ends
        return self.counted_tlps == 0 and not self.pending

    def status(self):
        valid = sum(1 << slot for slot in self.hash_keys if slot != self.loading)
        pending = sum(1 << slot for slot in self.pending)
        word = STATUS_HALTED if self.halted else 0
        word |= STATUS_KEY_BUSY if self.loading is not None else 0
        word |= STATUS_IDLE if self.idle() else 0
        return word | valid << 8 | pending << 16

    def process(self, tlp):
        result = self.outcome(tlp)
        if tlp.counted and result.outcome == "sent":
            self.leaving.append(tlp)
        elif tlp.counted and result.outcome != "incomplete":
            tlp.counted = False
            self.counted_tlps -= 1
        return result

    def outcome(self, tlp):
        if self.halted:
            return Result(outcome="halted")
        if not tlp.beats:
            return Result(outcome="incomplete")

        # check the sop beat
        first = tlp.beats[0]
        if not first.sop:
            return self.halt(["framing"])
        header = parse_header(first.data & DWORD_MASK)
        drop_errors = []
        if header.malformed:
            drop_errors.append("malformed")
        elif not self.slot_ready(tlp.slot):
            drop_errors.append("slot")

        # check framing beat by beat
        last_index = header.input_beats - 1
        last_dwen = lane_mask(header.data_dwords - BEAT_DWORDS * last_index)
        for index, beat in enumerate(tlp.beats):
            last = index == last_index
            errors = []
            if index > 0 and beat.sop:
                errors.append("framing")
            elif beat.eop != last:
                errors.append("framing")
            elif beat.dwen != (last_dwen if last else 0xFF):
                errors.append("framing")
            if index == 0 and not errors and tlp.ks_beats != header.keystream_beats:
                errors.append("tag_count")
            if errors:
                # a drop is decided on the sop beat, so it stands only if that beat was clean
                if index > 0:
                    self.record_drop(drop_errors)
                    errors = drop_errors + errors
                return self.halt(errors)
            if last:
                break
        if len(tlp.beats) > header.input_beats:
            raise ValueError("beats after the end of the TLP")
        if len(tlp.beats) < header.input_beats:
            return Result(outcome="incomplete")
        if len(tlp.keystream) != header.keystream_beats:
            raise ValueError("keystream beats do not match the header")

        # drop or send
        if drop_errors:
            self.record_drop(drop_errors)
            return Result(outcome="dropped", errors=drop_errors)
        dwords = []
        for beat in tlp.beats:
            dwords.extend(beat_dwords(beat.data))
        dwords = dwords[:header.data_dwords]
        beats, mac = encrypt_tlp(dwords, header, tlp.keystream, self.hash_keys[tlp.slot], tlp.ekj0, tlp.stream)
        self.sent_count = (self.sent_count + 1) & DWORD_MASK
        return Result(outcome="sent", beats=beats, mac=mac)

    def record_drop(self, errors):
        if errors:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.error_bits.update(errors)
