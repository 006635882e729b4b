#!/usr/bin/env python3
"""Reference model of the ingress and generator of the testbench's cases."""

import argparse
import pathlib
import random
import sys

GENERATED_BY = "model/crx_model.py --write tests/cases"

# opcode: name, class (0 request, 1 snoop, 2 response, None), header bytes, payload bytes
OPCODES = {
    0x0: ("padding", None, 8, 0),
    0x1: ("ReadShared", 0, 16, 0),
    0x2: ("ReadUnique", 0, 16, 0),
    0x3: ("WriteBack", 0, 16, 64),
    0x4: ("SnpInvalid", 1, 16, 0),
    0x5: ("SnpShared", 1, 16, 0),
    0x6: ("Comp", 2, 8, 0),
    0x7: ("SnpResp", 2, 8, 0),
    0x8: ("SnpRespData", 2, 8, 64),
}
CLASS_NAMES = ("req", "snp", "rsp")
COUNTERS = ("TLP_ACCEPTED", "TLP_DROPPED", "TLP_MALFORMED", "MSG_DISCARDED", "MSG_REQ", "MSG_SNP", "MSG_RSP",
            "TLP_POISONED")

REG_CTRL = 0x004
REG_MATCH = 0x008
RESET_MATCH = 0x007F1E2C

# expect file slots
HAZARD_WAITS_ZERO = 0
HAZARD_WAITS_SOME = 1
HAZARD_WAITS_ANY = 2

# beat flags
FLAG_PROBE = 1
FLAG_WINDOW_START = 2
FLAG_WINDOW_END = 4

ACTION_WRITE = 1

MASK64 = (1 << 64) - 1


def qword_count(opcode):
    _, _, header_bytes, payload_bytes = OPCODES[opcode]
    return (header_bytes + payload_bytes) // 8


class Message:
    def __init__(self, opcode, line=0, txn=0, source=0, offset=0, payload=None, noise=0):
        self.opcode = opcode
        self.line = line
        self.txn = txn
        self.source = source
        self.offset = offset
        self.payload = payload
        self.noise = noise

    @property
    def klass(self):
        return OPCODES.get(self.opcode, (None, None))[1]

    def qwords(self):
        if self.opcode == 0 or self.opcode not in OPCODES:
            return [(self.opcode | self.noise << 4) & MASK64]
        _, _, header_bytes, payload_bytes = OPCODES[self.opcode]
        if header_bytes == 8:
            words = [self.opcode | self.txn << 4 | self.source << 16 | self.line << 24]
        else:
            attributes = self.noise & 0xF
            reserved = self.noise >> 4 & ((1 << 36) - 1)
            upper = self.noise >> 40 & ((1 << 18) - 1)
            words = [self.opcode | attributes << 4 | self.txn << 8 | self.source << 20 | reserved << 28,
                     self.line << 6 | self.offset | upper << 46]
        if payload_bytes:
            words += [self.payload >> (64 * slot) & MASK64 for slot in range(8)]
        return words

    def normalized(self):
        return self.line << 24 | self.source << 16 | self.txn << 4 | self.opcode


class Beat:
    def __init__(self, data, sop, eop, dw_valid, gap=0, flags=0, action=None):
        self.data = data
        self.sop = sop
        self.eop = eop
        self.dw_valid = dw_valid
        self.gap = gap
        self.flags = flags
        self.action = action

    def line(self):
        action_addr, action_data = self.action if self.action else (0, 0)
        action_op = ACTION_WRITE if self.action else 0
        return (f"{action_addr:03x}_{action_data:08x}_{action_op:x}_{self.flags:x}_{self.gap:02x}_"
                f"{self.sop << 1 | self.eop:x}_{self.dw_valid:04x}_{self.data:0128x}")


# reference model

class Ingress:
    def __init__(self):
        self.enable = 1
        self.match = RESET_MATCH
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.headers = [[], [], []]
        self.payloads = []
        self.tlp = None

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = data & 1
        elif address == REG_MATCH:
            self.match = data & 0xFFFFFF

    def take(self, beat):
        if beat.action:
            self.write(*beat.action)
        if beat.sop:
            if self.tlp is not None and self.tlp["accepted"]:
                self._end(malformed=True)
            self._start(beat)
        elif self.tlp is not None:
            self._body(beat)

    def _start(self, beat):
        data = beat.data
        fmt = data >> 5 & 0x7
        kind = data & 0x1F
        length = (data >> 16 & 0x3) << 8 | data >> 24 & 0xFF
        code = data >> 56 & 0xFF
        vendor = (data >> 80 & 0xFF) << 8 | data >> 88 & 0xFF
        poisoned = data >> 22 & 1
        match = (fmt == 0b011 and kind >> 3 == 0b10 and code == self.match >> 16
                 and vendor == self.match & 0xFFFF and self.enable)
        if not match or poisoned:
            self.counters["TLP_POISONED" if match else "TLP_DROPPED"] += 1
            self.tlp = None if beat.eop else {"accepted": False}
            return
        self.counters["TLP_ACCEPTED"] += 1
        self.tlp = {"accepted": True, "length": length or 1024, "dwords": -4,
                    "half": None, "message": None, "discard": False}
        self._body(beat)

    def _body(self, beat):
        tlp = self.tlp
        if not tlp["accepted"]:
            if beat.eop:
                self.tlp = None
            return
        valid = beat.dw_valid
        contiguous = valid & (valid + 1) == 0
        if not contiguous or (not beat.eop and valid != 0xFFFF) or (beat.sop and valid & 0xF != 0xF):
            self._end(malformed=True)
            self.tlp = None if beat.eop else {"accepted": False}
            return
        count = bin(valid).count("1")
        tlp["dwords"] += count
        for lane in range(4 if beat.sop else 0, count):
            dword = beat.data >> (32 * lane) & 0xFFFFFFFF
            if tlp["half"] is None:
                tlp["half"] = dword
            else:
                self._qword(tlp["half"] | dword << 32)
                tlp["half"] = None
        if beat.eop:
            self._end(malformed=tlp["dwords"] != tlp["length"])

    def _qword(self, qword):
        tlp = self.tlp
        if tlp["discard"]:
            return
        if tlp["message"] is None:
            opcode = qword & 0xF
            if opcode == 0:
                return
            if opcode not in OPCODES:
                self.counters["MSG_DISCARDED"] += 1
                tlp["discard"] = True
                return
            tlp["message"] = [qword]
            tlp["need"] = qword_count(opcode)
        else:
            tlp["message"].append(qword)
        if len(tlp["message"]) == tlp["need"]:
            self._deliver(tlp["message"])
            tlp["message"] = None

    def _deliver(self, words):
        opcode = words[0] & 0xF
        _, klass, header_bytes, payload_bytes = OPCODES[opcode]
        if header_bytes == 8:
            w0 = words[0]
            normalized = (w0 >> 24) << 24 | (w0 >> 16 & 0xFF) << 16 | (w0 >> 4 & 0xFFF) << 4 | opcode
            rest = words[1:]
        else:
            w0, w1 = words[0], words[1]
            line = w1 >> 6 & ((1 << 40) - 1)
            normalized = line << 24 | (w0 >> 20 & 0xFF) << 16 | (w0 >> 8 & 0xFFF) << 4 | opcode
            rest = words[2:]
        index = None
        if payload_bytes:
            index = len(self.payloads)
            self.payloads.append(sum(word << (64 * slot) for slot, word in enumerate(rest)))
        self.headers[klass].append((normalized, index))
        self.counters[("MSG_REQ", "MSG_SNP", "MSG_RSP")[klass]] += 1

    def _end(self, malformed):
        tlp = self.tlp
        if tlp["message"] is not None and not tlp["discard"]:
            self.counters["MSG_DISCARDED"] += 1
        if malformed:
            self.counters["TLP_MALFORMED"] += 1
        self.tlp = None


def run_model(beats):
    model = Ingress()
    for beat in beats:
        model.take(beat)
    return model


# stimulus

class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.beats = []
        self.next_line = 0x100
        self.intended = [[], [], []]
        self.line_base = self.rng.getrandbits(24) << 16
        self.marked = {"EP": 0, "TD": 0}

    def line(self):
        self.next_line += 1
        return self.line_base | self.next_line

    def message(self, opcode, line=None, **fields):
        rng = self.rng
        if line is None and opcode:
            line = self.line()
        payload = rng.getrandbits(512) if OPCODES.get(opcode, (0, 0, 0, 0))[3] else None
        values = {"txn": rng.getrandbits(12), "source": rng.getrandbits(8), "offset": rng.getrandbits(6),
                  "payload": payload, "noise": rng.getrandbits(60)}
        values.update(fields)
        return Message(opcode, line or 0, **values)

    def tlp(self, messages, vendor=0x1E2C, code=0x7F, fmt=0b011, kind=None, length=None, extra_dword=False,
            gap=0, gaps=None, flags=None, action=None, eop=True, patterns=None, keep=None, cut=None,
            poisoned=False, digest=False, td=False):
        rng = self.rng
        qwords = [word for message in messages for word in message.qwords()]
        if cut is not None:
            qwords = qwords[:cut]
        body = b"".join(word.to_bytes(8, "little") for word in qwords)
        if extra_dword:
            body += rng.getrandbits(32).to_bytes(4, "little")
        dwords = len(body) // 4
        if length is None:
            length = dwords
        # a digest left on the TLP is a dword beyond its Length
        if digest:
            body += rng.getrandbits(32).to_bytes(4, "little")
        kind = 0x10 | rng.getrandbits(3) if kind is None else kind
        header = bytearray(rng.getrandbits(128).to_bytes(16, "little"))
        header[0] = fmt << 5 | kind
        header[2] = int(td or digest) << 7 | int(poisoned) << 6 | header[2] & 0x3C | length >> 8 & 0x3
        self.marked["EP"] += poisoned
        self.marked["TD"] += td or digest
        header[3] = length & 0xFF
        header[7] = code
        header[10] = vendor >> 8
        header[11] = vendor & 0xFF
        stream = bytes(header) + body
        chunks = [stream[start:start + 64] for start in range(0, len(stream), 64)]
        first = len(self.beats)
        for number, chunk in enumerate(chunks):
            valid_dwords = len(chunk) // 4
            dw_valid = (1 << valid_dwords) - 1
            junk = rng.getrandbits(512)
            data = int.from_bytes(chunk, "little")
            data |= junk & ~((1 << (32 * valid_dwords)) - 1) & ((1 << 512) - 1)
            last = number == len(chunks) - 1
            beat = Beat(data, int(number == 0), int(last and eop), dw_valid)
            beat.gap = gap if number == 0 else (gaps[number % len(gaps)] if gaps else 0)
            if flags and number in flags:
                beat.flags = flags[number]
            if action and number == action[0]:
                beat.action = action[1]
            if patterns and number in patterns:
                beat.dw_valid = patterns[number]
            self.beats.append(beat)
        for message in messages[:keep]:
            if message.klass is not None:
                self.intended[message.klass].append(message)
        return first

    def loose(self, count, gap=0):
        for _ in range(count):
            self.beats.append(Beat(self.rng.getrandbits(512), 0, self.rng.getrandbits(1), 0xFFFF, gap))


# cases

def case_workload(stream):
    rng = stream.rng
    probes = [stream.message(0x1), stream.message(0x5), stream.message(0x6)]
    for probe in probes:
        stream.tlp([probe], gap=40, flags={0: FLAG_PROBE})

    weights = [(0x1, 14), (0x2, 10), (0x3, 7), (0x4, 12), (0x5, 12), (0x6, 16), (0x7, 14), (0x8, 7)]
    choices = [opcode for opcode, weight in weights for _ in range(weight)]
    sustained_beats = 390
    window_start = 32
    first_sustained = len(stream.beats)
    while len(stream.beats) - first_sustained < sustained_beats:
        messages = []
        target = 8 * 8 - 2
        position = 2
        starts, ends = {}, {}
        while position < target:
            for _ in range(50):
                opcode = rng.choice(choices)
                size = qword_count(opcode)
                beat, last = position // 8, (position + size - 1) // 8
                remaining = 8 - position % 8
                if starts.get(beat, 0) == 3 and size < remaining:
                    continue
                if ends.get(last, 0) == 4:
                    continue
                break
            else:
                raise RuntimeError("no message fits the beat rules")
            message = stream.message(opcode)
            messages.append(message)
            starts[beat] = starts.get(beat, 0) + 1
            ends[last] = ends.get(last, 0) + 1
            position += size
        stream.tlp(messages)
    stream.beats[first_sustained].gap = 40
    stream.beats[first_sustained + window_start].flags |= FLAG_WINDOW_START
    stream.beats[-1].flags |= FLAG_WINDOW_END
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_formats(stream):
    message = stream.message
    # six starts after the TLP header, then eight in one beat
    stream.tlp([message(0x6), message(0x7), message(0x6), message(0x7), message(0x7), message(0x6)])
    stream.tlp([message(0x1), message(0x4), message(0x6)] + [message(0x7) for _ in range(2)]
               + [message(0x6) for _ in range(8)])
    stream.tlp([message(0x0, noise=1) for _ in range(6)] + [message(0x0) for _ in range(8)] + [message(0x2)])

    # every opcode, split at every qword offset
    for offset in range(8):
        lead = [message(0x0) for _ in range(offset)]
        stream.tlp(lead + [message(0x3), message(0x8), message(0x5), message(0x1)], gap=offset % 3)
        stream.tlp(lead + [message(0x6), message(0x8), message(0x4), message(0x7), message(0x3), message(0x2)])

    # 16-byte header with W0 and W1 in different beats
    stream.tlp([message(0x6) for _ in range(5)] + [message(0x1), message(0x2)])
    stream.tlp([message(0x6) for _ in range(13)] + [message(0x5), message(0x4)], gaps=[0, 3, 1])

    # a split message ends and four more start in one beat
    stream.tlp([message(0x0), message(0x8)] + [message(0x6) for _ in range(4)] + [message(0x2)])

    # odd dword count: the last dword is ignored
    stream.tlp([message(0x1), message(0x6)], extra_dword=True)
    stream.tlp([message(0x7)], extra_dword=True)

    # message routing subtypes
    for kind in range(0x10, 0x18):
        stream.tlp([message(0x4)], kind=kind)

    # single-beat TLPs back to back, and a gap inside a TLP
    for opcode in (0x1, 0x2, 0x4, 0x5, 0x6, 0x7):
        stream.tlp([message(opcode)])
    stream.tlp([message(0x3), message(0x3), message(0x8)], gaps=[0, 4, 0])

    # Length 0 stands for 1024 dwords
    words = 0
    messages = []
    while words < 512:
        opcode = (0x3, 0x1, 0x6, 0x8, 0x5)[len(messages) % 5]
        size = qword_count(opcode)
        if words + size > 512:
            opcode, size = 0x6, 1
        messages.append(message(opcode))
        words += size
    stream.tlp(messages, length=0)
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_errors(stream):
    message = stream.message
    rng = stream.rng
    stream.tlp([message(0x1), message(0x6)])

    # mismatches are dropped whole
    stream.tlp([message(0x1), message(0x3)], vendor=0x1E2D, keep=0)
    stream.tlp([message(0x1)], code=0x7E, keep=0)
    stream.tlp([message(0x4), message(0x6)], fmt=0b001, keep=0)
    stream.tlp([message(0x4), message(0x6)], fmt=0b111, keep=0)
    stream.tlp([message(0x5)], kind=0x00, keep=0)
    stream.tlp([message(0x5)], kind=0x08, keep=0)
    stream.tlp([message(0x3) for _ in range(5)], vendor=0x2C1E, keep=0)

    # beats outside any TLP
    stream.loose(3)
    stream.tlp([message(0x2)])
    stream.loose(1, gap=2)

    # Length differs from the dword count
    stream.tlp([message(0x1), message(0x8), message(0x6)], length=2 * (2 + 9 + 1) - 2)
    stream.tlp([message(0x1), message(0x3)], length=2 * (2 + 10) + 6)
    stream.tlp([message(0x6), message(0x5), message(0x3)], patterns={1: 0x00FF}, keep=2)

    # a message cut short by the end of its TLP, with a matching Length
    stream.tlp([message(0x4), message(0x1)], length=2 * 3, patterns={0: 0x03FF}, keep=1)

    # a 16-byte header cut after W0, at each lane of the last beat
    for lane in range(2, 18):
        fillers = [message(rng.choice((0x6, 0x7))) for _ in range(lane - 2)]
        opcode = (0x1, 0x2, 0x4, 0x5)[lane % 4]
        stream.tlp(fillers + [message(opcode)], cut=lane - 1, extra_dword=lane % 3 == 0, keep=len(fillers))

    # whole header and a cut payload, ending in the header's beat or a later one
    for lane in range(2, 18):
        fillers = [message(rng.choice((0x6, 0x7))) for _ in range(lane - 2)]
        opcode = 0x3 if lane % 2 else 0x8
        kept = (2 if opcode == 0x3 else 1) + lane * 5 % 8
        stream.tlp(fillers + [message(opcode)], cut=lane - 2 + kept, keep=len(fillers))

    # bad dword patterns end the TLP at that beat
    stream.tlp([message(0x1), message(0x1), message(0x6), message(0x3), message(0x1), message(0x1)],
               patterns={1: 0x00FF}, keep=3)
    stream.tlp([message(0x2), message(0x7), message(0x6), message(0x5)] + [message(0x1) for _ in range(6)],
               patterns={1: 0xF0FF}, keep=4)
    stream.tlp([message(0x6), message(0x7), message(0x7)] + [message(0x5) for _ in range(4)],
               patterns={1: 0xFF0F}, keep=4)

    # the previous TLP misses its end
    stream.tlp([message(0x1), message(0x4), message(0x6), message(0x2), message(0x5), message(0x7)]
               + [message(0x6) for _ in range(4)], eop=False)
    stream.tlp([message(0x2)])
    stream.tlp([message(0x4) for _ in range(5)], vendor=0x0001, eop=False, keep=0)
    stream.tlp([message(0x5)])

    # reserved opcodes discard the rest of their TLP
    for opcode in range(0x9, 0x10):
        stream.tlp([message(0x1), message(0x6), Message(opcode, noise=rng.getrandbits(60)), message(0x4),
                    message(0x8)], keep=2)

    # disable inside a TLP, which finishes, and enable inside a dropped one
    stream.tlp([message(0x3) for _ in range(3)] + [message(0x5)], action=(2, (REG_CTRL, 0)), gap=2)
    stream.tlp([message(0x1), message(0x6)], keep=0)
    stream.tlp([message(0x3) for _ in range(3)], action=(1, (REG_CTRL, 1)), keep=0)
    stream.tlp([message(0x7)])

    # another vendor and code
    stream.tlp([message(0x6)], action=(0, (REG_MATCH, 0x00331234)), keep=0)
    stream.tlp([message(0x2), message(0x7)], vendor=0x1234, code=0x33)
    stream.tlp([message(0x2)], vendor=0x1234, code=0x7F, keep=0)
    stream.tlp([message(0x4)], vendor=0x1E2C, code=0x7F, action=(0, (REG_MATCH, 0xFF7F1E2C)))
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_hazard(stream):
    message = stream.message
    rng = stream.rng
    lines = [stream.line() for _ in range(8)]

    # one class, one line
    stream.tlp([message(0x1, line=lines[0]), message(0x2, line=lines[0]), message(0x3, line=lines[0])])
    stream.tlp([message(0x4, line=lines[1], offset=0), message(0x5, line=lines[1], offset=63)])
    stream.tlp([message(0x6, line=lines[2]), message(0x7, line=lines[2]), message(0x8, line=lines[2])])

    # one line over the classes, in separate TLPs
    stream.tlp([message(0x1, line=lines[3])], gap=2)
    stream.tlp([message(0x5, line=lines[3])])
    stream.tlp([message(0x6, line=lines[3])])

    # all three heads on one line in the same cycle, at each priority phase
    for round_number in range(6):
        line = lines[4 + round_number % 4]
        stream.tlp([message(0x2, line=line), message(0x4, line=line), message(0x7, line=line)],
                   gap=60 + round_number)

    # mixed traffic on a small set of lines
    pool = [stream.line() for _ in range(6)]
    for _ in range(10):
        messages = [message(rng.choice((0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7, 0x8)), line=rng.choice(pool))
                    for _ in range(rng.randrange(3, 9))]
        stream.tlp(messages, gap=rng.randrange(0, 4))
    return {"hazard_waits": HAZARD_WAITS_SOME}


def case_early_retire(stream):
    line = stream.line()
    stream.tlp([stream.message(0x8, line=line)])
    stream.tlp([stream.message(0x5, line=line)], gap=2)
    return {"hazard_waits": HAZARD_WAITS_SOME}


def starvation_case(shift):
    # Both messages of the first TLP end in its second beat, so their heads arrive together.
    def build(stream):
        line = stream.line()
        stream.tlp([stream.message(0x8, line=line), stream.message(0x5, line=line)])
        stream.tlp([stream.message(0x3)], gap=3 + shift)
        stream.tlp([stream.message(0x5, line=line)])
        return {"hazard_waits": HAZARD_WAITS_SOME}
    return build


def case_late_payload_line(stream):
    line = stream.line()
    stream.tlp([stream.message(0x8, line=line)])
    stream.tlp([stream.message(0x5, line=line), stream.message(0x1)], gap=4)
    return {"hazard_waits": HAZARD_WAITS_SOME}


def case_retire_with_payload(stream):
    line = stream.line()
    stream.tlp([stream.message(0x8, line=line)])
    stream.tlp([stream.message(0x4, line=line)], gap=2)
    return {"hazard_waits": HAZARD_WAITS_SOME}


def case_line_pair(stream):
    line = stream.line()
    stream.tlp([stream.message(0x6, line=line), stream.message(0x7, line=line)])
    return {"hazard_waits": HAZARD_WAITS_SOME}


def case_slice_order(stream):
    stream.tlp([stream.message(0x6)])
    stream.tlp([stream.message(0x7)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_payload_pair(stream):
    first, second = stream.line(), stream.line()
    stream.tlp([stream.message(0x1, line=first), stream.message(0x6, line=second)])
    stream.tlp([stream.message(0x3, line=first), stream.message(0x8, line=second)], gap=2)
    return {"hazard_waits": HAZARD_WAITS_SOME}


def case_passing(stream):
    line = stream.line()
    stream.tlp([stream.message(0x5, line=line)])
    stream.tlp([stream.message(0x1, line=line), stream.message(0x1)], gap=2)
    return {"hazard_waits": HAZARD_WAITS_SOME}


def case_index_range(stream):
    line = stream.line()
    stream.tlp([stream.message(0x2, line=line)])
    stream.tlp([stream.message(0x4, line=line)], gap=4)
    return {"hazard_waits": HAZARD_WAITS_SOME}


def mixed_traffic(stream, count, pool_size=None, gaps=True):
    rng = stream.rng
    pool = [stream.line() for _ in range(pool_size)] if pool_size else None
    for _ in range(count):
        messages = []
        for _ in range(rng.randrange(1, 12)):
            opcode = rng.choice((0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7, 0x8, 0x6, 0x1))
            messages.append(stream.message(opcode, line=rng.choice(pool) if pool else None))
        stream.tlp(messages, gap=rng.randrange(0, 3) if gaps else 0)


def case_mixed(stream):
    mixed_traffic(stream, 80, pool_size=24)
    return {"hazard_waits": HAZARD_WAITS_ANY}


def case_full_queue(stream):
    while len(stream.intended[0]) < 288:
        stream.tlp([stream.message(0x1) for _ in range(3 + 4 * 7)])
    stream.tlp([stream.message(0x4), stream.message(0x6), stream.message(0x5)])
    return {"hazard_waits": HAZARD_WAITS_ZERO, "min_beats_before_stall": beat_reaching(stream.beats, 0, 252)}


def case_payload_late(stream):
    rng = stream.rng
    stream.tlp([stream.message(0x3), stream.message(0x8)])
    for number in range(30):
        messages = [stream.message(rng.choice((0x4, 0x5))) for _ in range(3)]
        if number % 4 == 3:
            messages.append(stream.message(rng.choice((0x3, 0x8, 0x6, 0x1))))
        stream.tlp(messages)
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_payload_early(stream):
    rng = stream.rng
    for _ in range(20):
        stream.tlp([stream.message(rng.choice((0x3, 0x8))) for _ in range(rng.randrange(1, 4))])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_write_fill(stream):
    for _ in range(10):
        stream.tlp([stream.message(0x3) for _ in range(8)])
    stream.tlp([stream.message(0x7)])
    return {"hazard_waits": HAZARD_WAITS_ZERO, "min_beats_before_stall": beat_reaching(stream.beats, 0, 64)}


def case_backlog(stream):
    for opcodes in ((0x1, 0x2), (0x4, 0x5), (0x6, 0x7)):
        for _ in range(6):
            stream.tlp([stream.message(stream.rng.choice(opcodes)) for _ in range(8)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_credits(stream):
    message = stream.message
    for number in range(12):
        stream.tlp([message(0x1), message(0x4), message(0x6), message(0x5 if number % 2 else 0x7)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_credit_hold(stream):
    stream.tlp([stream.message(0x2) for _ in range(6)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_credit_lowered(stream):
    stream.tlp([stream.message(0x1) for _ in range(3)])
    stream.tlp([stream.message(0x2) for _ in range(3)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_table_fill(stream):
    opcodes = (0x1, 0x4, 0x6, 0x2, 0x5, 0x7, 0x3, 0x8)
    for number in range(5):
        stream.tlp([stream.message(opcodes[(number + slot) % 8]) for slot in range(8)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def waiting_case(blocker, waiter):
    def build(stream):
        line = stream.line()
        stream.tlp([stream.message(0x6), stream.message(blocker, line=line)])
        stream.tlp([stream.message(waiter, line=line)], gap=20)
        return {"hazard_waits": HAZARD_WAITS_SOME}
    return build


def case_responses(stream):
    for _ in range(8):
        stream.tlp([stream.message(stream.rng.choice((0x6, 0x7))) for _ in range(62)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_reset_before(stream):
    mixed_traffic(stream, 30, gaps=False)
    return {"hazard_waits": HAZARD_WAITS_ANY}


def case_reset_after_body(stream):
    for _ in range(2):
        words = [stream.message(0x1).qwords() for _ in range(4)]
        data = sum(word << (64 * slot) for slot, word in enumerate(sum(words, [])))
        stream.beats.append(Beat(data, 0, 0, 0xFFFF))
    stream.beats[-1].eop = 1
    mixed_traffic(stream, 8)
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_reset_after_start(stream):
    mixed_traffic(stream, 8)
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_lines_before(stream, lines):
    stream.tlp([stream.message(opcode, line=line) for opcode, line in zip((0x1, 0x3, 0x4, 0x5, 0x6, 0x8, 0x2, 0x7), lines)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_lines_after(stream, lines):
    stream.tlp([stream.message(opcode, line=line) for opcode, line in zip((0x7, 0x2, 0x8, 0x6, 0x5, 0x4, 0x3, 0x1), lines)])
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_fabric(stream):
    rng = stream.rng
    stream.tlp([stream.message(0x6)], action=(0, (REG_MATCH, 0x0055ABCD)), vendor=0xABCD, code=0x55)
    for number in range(110):
        messages = [stream.message(rng.choice((0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7, 0x8)))
                    for _ in range(rng.randrange(1, 6))]
        if number % 9 == 4:
            stream.tlp(messages, gap=rng.randrange(2, 8), keep=0)
        else:
            stream.tlp(messages, vendor=0xABCD, code=0x55, gap=rng.randrange(2, 8))
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_poisoned(stream):
    message = stream.message
    rng = stream.rng
    stream.tlp([message(0x1), message(0x6)])

    # single-beat and multi-beat poisoned TLPs, over the routing subtypes
    stream.tlp([message(0x2)], poisoned=True, keep=0)
    stream.tlp([message(0x3) for _ in range(3)] + [message(0x7)], poisoned=True, keep=0)
    for kind in range(0x10, 0x18, 3):
        stream.tlp([message(0x5), message(0x8)], kind=kind, poisoned=True, keep=0)
    stream.tlp([message(0x4)])

    # a mismatch counts as dropped whatever EP
    stream.tlp([message(0x1)], vendor=0x1E2D, poisoned=True, keep=0)
    stream.tlp([message(0x3), message(0x6)], code=0x7E, poisoned=True, keep=0)
    stream.tlp([message(0x4)], fmt=0b001, poisoned=True, keep=0)
    stream.tlp([message(0x6)], kind=0x08, poisoned=True, keep=0)

    # bad patterns, a wrong Length or fewer than four dwords in a poisoned TLP count nothing more
    stream.tlp([message(0x1)], patterns={0: 0x0007}, poisoned=True, keep=0)
    stream.tlp([message(0x5)], patterns={0: 0x0000}, poisoned=True, keep=0)
    stream.tlp([message(0x2) for _ in range(12)], patterns={1: 0x00FF, 2: 0xF0FF}, poisoned=True, keep=0)
    stream.tlp([message(0x8), message(0x1)], length=7, poisoned=True, keep=0)
    stream.tlp([message(0x7)], patterns={0: 0x0007}, keep=0)

    # a first beat ends an accepted TLP, then the poisoned one is dropped
    stream.tlp([message(0x1), message(0x4), message(0x6), message(0x7)], eop=False)
    stream.tlp([message(0x3), message(0x5)], poisoned=True, keep=0)
    stream.tlp([message(0x2), message(0x3)], cut=2 + 4, eop=False, keep=1)
    stream.tlp([message(0x6)], poisoned=True, keep=0)
    stream.tlp([message(0x6), message(0x5)])

    # a first beat before the end of a poisoned TLP starts a TLP of its own
    stream.tlp([message(0x3) for _ in range(2)], poisoned=True, eop=False, keep=0)
    stream.tlp([message(0x1), message(0x8)])
    stream.tlp([message(0x4) for _ in range(5)], poisoned=True, eop=False, keep=0)
    stream.tlp([message(0x5)], poisoned=True, eop=False, keep=0)
    stream.tlp([message(0x1)], vendor=0x0001, eop=False, keep=0)
    stream.tlp([message(0x7), message(0x2)])

    # beats after a poisoned single-beat TLP belong to no TLP
    stream.tlp([message(0x1)], poisoned=True, keep=0)
    stream.loose(2)
    stream.tlp([message(0x6)])

    # disabled: dropped whatever EP, also after a disable inside a poisoned TLP
    stream.tlp([message(0x2)], poisoned=True, action=(0, (REG_CTRL, 0)), keep=0)
    stream.tlp([message(0x4)], keep=0)
    stream.tlp([message(0x5), message(0x6)], action=(0, (REG_CTRL, 1)))
    stream.tlp([message(0x3) for _ in range(3)], poisoned=True, action=(2, (REG_CTRL, 0)), keep=0)
    stream.tlp([message(0x8)], poisoned=True, keep=0)
    stream.tlp([message(0x1)], action=(0, (REG_CTRL, 1)))

    # another vendor and code
    stream.tlp([message(0x6)], vendor=0x4321, code=0x21, action=(0, (REG_MATCH, 0x00214321)), poisoned=True,
               keep=0)
    stream.tlp([message(0x2)], vendor=0x4321, code=0x21)
    stream.tlp([message(0x7)], action=(0, (REG_MATCH, 0x007F1E2C)), poisoned=True, keep=0)

    # TD is not read, and a digest left on the TLP is a dword beyond its Length
    stream.tlp([message(0x4), message(0x7)], digest=True)
    stream.tlp([message(0x2), message(0x6)], td=True)
    stream.tlp([message(0x3)], poisoned=True, digest=True, keep=0)

    # poisoned and accepted TLPs back to back at one beat per cycle, with at most four message starts a beat
    first = len(stream.beats)
    for number in range(24):
        opcodes = [rng.choice((0x1, 0x2, 0x3, 0x4, 0x5, 0x1, 0x4)) for _ in range(rng.randrange(1, 9))]
        poisoned = number % 3 != 1
        stream.tlp([message(opcode) for opcode in opcodes], poisoned=poisoned, keep=0 if poisoned else None)
    stream.beats[first].gap = 30
    stream.beats[first].flags |= FLAG_WINDOW_START
    stream.beats[-1].flags |= FLAG_WINDOW_END
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def case_poisoned_stream(stream):
    message = stream.message
    stream.tlp([message(0x1), message(0x6)])
    stream.tlp([message(0x4)], vendor=0x1E2D, keep=0)
    first = len(stream.beats)
    for _ in range(240):
        stream.tlp([message(stream.rng.choice((0x1, 0x4, 0x6, 0x7)))], poisoned=True, keep=0)
    stream.beats[first].gap = 8
    stream.beats[first].flags |= FLAG_WINDOW_START
    stream.beats[-1].flags |= FLAG_WINDOW_END
    return {"hazard_waits": HAZARD_WAITS_ZERO}


def lines_case(builder):
    def build(stream):
        lines = [0xC0FFEE0000 + 64 * number for number in range(8)]
        return builder(stream, lines)
    return build


CASES = {
    "workload": case_workload,
    "formats": case_formats,
    "errors": case_errors,
    "hazard": case_hazard,
    "mixed": case_mixed,
    "full_queue": case_full_queue,
    "payload_late": case_payload_late,
    "payload_early": case_payload_early,
    "write_fill": case_write_fill,
    "backlog": case_backlog,
    "credits": case_credits,
    "credit_hold": case_credit_hold,
    "credit_lowered": case_credit_lowered,
    "table_fill": case_table_fill,
    "wait_request": waiting_case(0x7, 0x2),
    "wait_snoop": waiting_case(0x1, 0x4),
    "wait_response": waiting_case(0x5, 0x6),
    "early_retire": case_early_retire,
    "starve_0": starvation_case(0),
    "starve_1": starvation_case(1),
    "starve_2": starvation_case(2),
    "late_payload_line": case_late_payload_line,
    "retire_with_payload": case_retire_with_payload,
    "line_pair": case_line_pair,
    "slice_order": case_slice_order,
    "payload_pair": case_payload_pair,
    "passing": case_passing,
    "index_range": case_index_range,
    "responses": case_responses,
    "reset_before": case_reset_before,
    "reset_after_body": case_reset_after_body,
    "reset_after_start": case_reset_after_start,
    "lines_before": lines_case(case_lines_before),
    "lines_after": lines_case(case_lines_after),
    "fabric": case_fabric,
    "poisoned": case_poisoned,
    "poisoned_stream": case_poisoned_stream,
}


def build_case(name):
    stream = Stream(sum(name.encode()) * 7919 + len(name))
    options = CASES[name](stream)
    return stream, run_model(stream.beats), options


def case_files(name, model, beats, options):
    comment = f"// generated by {GENERATED_BY}\n"
    beat_lines = [beat.line() for beat in beats]
    header_lines = [f"{klass:x}_{0xFFFF if index is None else index:04x}_{header:016x}"
                    for klass in range(3) for header, index in model.headers[klass]]
    payload_lines = [f"{payload:0128x}" for payload in model.payloads]
    expect = [len(beats)] + [len(model.headers[klass]) for klass in range(3)] + [len(model.payloads)]
    expect += [model.counters[name] for name in COUNTERS[:7]]
    expect += [options.get("hazard_waits", HAZARD_WAITS_ANY), options.get("min_beats_before_stall") or 0]
    expect += [model.counters["TLP_POISONED"]]
    expect_lines = [f"{value:08x}" for value in expect]
    return {f"{name}.{kind}.hex": comment + "".join(line + "\n" for line in lines)
            for kind, lines in (("beats", beat_lines), ("headers", header_lines), ("payloads", payload_lines),
                                ("expect", expect_lines))}


def generate():
    files = {}
    for name in CASES:
        stream, model, options = build_case(name)
        files.update(case_files(name, model, stream.beats, options))
    return files


# bandwidth of the sustained workload

def read_beats(folder, name):
    """Beats of a written case as (sop, eop, dw_valid, flags), counted against its expect file."""
    folder = pathlib.Path(folder)
    beats = []
    path = folder / f"{name}.beats.hex"
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text or text.startswith("//"):
            continue
        fields = text.split("_")
        if len(fields) != 8 or len(fields[7]) != 128:
            raise ValueError(f"{path}:{number}: not a beat")
        _, _, _, flags, _, ends, dw_valid, _ = (int(field, 16) for field in fields)
        beats.append((ends >> 1 & 1, ends & 1, dw_valid, flags))
    path = folder / f"{name}.expect.hex"
    expect = [int(text, 16) for text in path.read_text().splitlines() if text and not text.startswith("//")]
    if not expect or expect[0] != len(beats):
        raise ValueError(f"{path}: {expect[0] if expect else 'no'} beats expected, {len(beats)} read")
    return beats


def tlp_sizes(beats):
    """Bytes and beats of each TLP, and the number of latency probes, which are left out."""
    sizes = []
    probes = 0
    tlp = None
    for number, (sop, eop, dw_valid, flags) in enumerate(beats):
        if sop:
            if tlp is not None:
                raise ValueError(f"beat {number} starts a TLP before the previous one ends")
            tlp = {"bytes": 0, "beats": 0, "probe": bool(flags & FLAG_PROBE)}
        elif tlp is None:
            raise ValueError(f"beat {number} is outside any TLP")
        if dw_valid & (dw_valid + 1) or dw_valid == 0 or (not eop and dw_valid != 0xFFFF):
            raise ValueError(f"beat {number} has dword pattern {dw_valid:04x}")
        tlp["bytes"] += 4 * bin(dw_valid).count("1")
        tlp["beats"] += 1
        if eop:
            if tlp["probe"]:
                probes += 1
            else:
                sizes.append((tlp["bytes"], tlp["beats"]))
            tlp = None
    if tlp is not None:
        raise ValueError("the last TLP has no end")
    return sizes, probes


def bandwidth(folder):
    try:
        sizes, probes = tlp_sizes(read_beats(folder, "workload"))
    except (OSError, ValueError) as error:
        print(f"bandwidth: the workload case cannot be read: {error}")
        return 1
    if not sizes:
        print(f"bandwidth: no TLPs in {folder}/workload.beats.hex")
        return 1

    # every TLP on the link carries a 4-byte STP token and a 4-byte LCRC
    lanes = 16
    framing = 4 + 4
    beat_bytes = 64
    header_bytes, payload_bytes = 16, 256
    reference_bytes = header_bytes + payload_bytes
    reference_beats = -(-reference_bytes // beat_bytes)
    mixes = [("workload", len(sizes), sum(size for size, _ in sizes), sum(beats for _, beats in sizes)),
             (f"{header_bytes} + {payload_bytes} bytes", 1, reference_bytes, reference_beats)]

    tlp_count, tlp_bytes, beat_count = mixes[0][1:]
    print(f"bandwidth: {folder}/workload, the sustained stream without its {probes} latency probes")
    print(f"  {tlp_count} TLPs, {beat_count} beats, {tlp_bytes} TLP bytes (header and payload as carried), "
          f"{tlp_bytes / beat_count:.2f} bytes a beat")
    print("  ingress: one beat a cycle, one TLP start a beat")
    print(f"  link: x{lanes}, 128b/130b, {framing} bytes a TLP for the STP token and LCRC, no ECRC, "
          "and DLLPs and SKP ordered sets are not counted")
    print("  share = min(1, link time / ingress time)")
    print()
    print(f"  {'TLP mix':18} {'TLPs':>5} {'beats':>6} {'bytes':>7} {'clock MHz':>10} {'ingress ns':>11}"
          f" {'25 GT/s ns':>11} {'share':>6} {'32 GT/s ns':>11} {'share':>6}")
    for label, count, size, beats in mixes:
        for clock_mhz in (900, 1000):
            ingress_ns = beats * 1000 / clock_mhz
            row = f"  {label:18} {count:5} {beats:6} {size:7} {clock_mhz:10} {ingress_ns:11.2f}"
            for rate_gt in (25, 32):
                bytes_per_ns = lanes * rate_gt * 128 / 130 / 8
                link_ns = (size + framing * count) / bytes_per_ns
                row += f" {link_ns:11.2f} {min(1.0, link_ns / ingress_ns):6.1%}"
            print(row)
    return 0


# self-checks

def check_intended(name, stream, model):
    problems = []
    for klass in range(3):
        wanted = [(message.normalized(), message.payload) for message in stream.intended[klass]]
        seen = [(header, None if index is None else model.payloads[index]) for header, index in model.headers[klass]]
        if wanted != seen:
            problems.append(f"{name}: class {CLASS_NAMES[klass]} gives {len(seen)} headers, the stimulus meant "
                            f"{len(wanted)} (first difference at {next((i for i, pair in enumerate(zip(wanted, seen)) if pair[0] != pair[1]), min(len(wanted), len(seen)))})")
    return problems


def beat_rules(beats):
    """Problems of the sustained workload: more than four starts or four ends in a beat, or a repeated line."""
    problems = []
    lines = set()
    model = Ingress()
    in_window = False
    window_beats = window_headers = 0
    for number, beat in enumerate(beats):
        before = sum(len(headers) for headers in model.headers)
        model.take(beat)
        after = sum(len(headers) for headers in model.headers)
        if beat.flags & FLAG_WINDOW_START:
            in_window = True
        if in_window:
            window_beats += 1
            window_headers += after - before
        if after - before > 4:
            problems.append(f"beat {number} makes {after - before} messages whole")
        if beat.flags & FLAG_WINDOW_END:
            in_window = False
    for klass in range(3):
        for header, _ in model.headers[klass]:
            if header >> 24 in lines:
                problems.append(f"line {header >> 24:#x} repeats")
            lines.add(header >> 24)
    if window_beats == 0 or window_headers < 2 * window_beats:
        problems.append(f"the window offers {window_headers} headers in {window_beats} beats, under two a beat")
    return problems


def workload_starts(beats):
    """Message starts per beat, padding included, counted from the beats themselves."""
    problems = []
    need = 0
    for number, beat in enumerate(beats):
        if beat.sop:
            need = 0
        starts = 0
        for lane in range(2 if beat.sop else 0, bin(beat.dw_valid).count("1") // 2):
            word = beat.data >> (64 * lane) & MASK64
            if need == 0:
                starts += 1
                need = qword_count(word & 0xF)
            need -= 1
        if starts > 4:
            problems.append(f"beat {number} holds {starts} message starts")
    return problems


def beat_reaching(beats, klass, count):
    """Beats up to and including the one that makes the count-th message of the class whole."""
    model = Ingress()
    for number, beat in enumerate(beats):
        model.take(beat)
        if len(model.headers[klass]) >= count:
            return number + 1
    raise RuntimeError(f"the case never reaches {count} messages of class {CLASS_NAMES[klass]}")


def known_answers():
    """Small hand-counted cases for each row of the west input table."""
    problems = []

    def expect(label, build, counters, classes):
        stream = Stream(len(label))
        build(stream)
        model = run_model(stream.beats)
        got = {name: value for name, value in model.counters.items() if value}
        sizes = tuple(len(headers) for headers in model.headers)
        if got != counters or sizes != classes:
            problems.append(f"{label}: counters {got}, classes {sizes}; expected {counters}, {classes}")

    expect("accepted", lambda s: s.tlp([s.message(1), s.message(8)]),
           {"TLP_ACCEPTED": 1, "MSG_REQ": 1, "MSG_RSP": 1}, (1, 0, 1))
    expect("vendor", lambda s: s.tlp([s.message(1)], vendor=0x1E2D), {"TLP_DROPPED": 1}, (0, 0, 0))
    expect("code", lambda s: s.tlp([s.message(1)], code=0x80), {"TLP_DROPPED": 1}, (0, 0, 0))
    expect("fmt", lambda s: s.tlp([s.message(1)], fmt=0b001), {"TLP_DROPPED": 1}, (0, 0, 0))
    expect("type", lambda s: s.tlp([s.message(1)], kind=0x0A), {"TLP_DROPPED": 1}, (0, 0, 0))
    expect("disabled", lambda s: s.tlp([s.message(1)], action=(0, (REG_CTRL, 0))), {"TLP_DROPPED": 1}, (0, 0, 0))
    expect("length short", lambda s: s.tlp([s.message(1), s.message(6)], length=2),
           {"TLP_ACCEPTED": 1, "TLP_MALFORMED": 1, "MSG_REQ": 1, "MSG_RSP": 1}, (1, 0, 1))
    expect("length long", lambda s: s.tlp([s.message(1), s.message(6)], length=8),
           {"TLP_ACCEPTED": 1, "TLP_MALFORMED": 1, "MSG_REQ": 1, "MSG_RSP": 1}, (1, 0, 1))
    expect("pattern", lambda s: s.tlp([s.message(6)] * 3 + [s.message(3)] * 2, patterns={1: 0x0FFF}),
           {"TLP_ACCEPTED": 1, "TLP_MALFORMED": 1, "MSG_RSP": 3, "MSG_DISCARDED": 1}, (0, 0, 3))
    expect("missing end", lambda s: (s.tlp([s.message(2)] * 7, eop=False), s.tlp([s.message(4)])),
           {"TLP_ACCEPTED": 2, "TLP_MALFORMED": 1, "MSG_REQ": 7, "MSG_SNP": 1}, (7, 1, 0))
    expect("outside", lambda s: s.loose(3), {}, (0, 0, 0))
    expect("reserved", lambda s: s.tlp([s.message(5), Message(0xC), s.message(5)]),
           {"TLP_ACCEPTED": 1, "MSG_SNP": 1, "MSG_DISCARDED": 1}, (0, 1, 0))
    expect("odd dword", lambda s: s.tlp([s.message(7)], extra_dword=True),
           {"TLP_ACCEPTED": 1, "MSG_RSP": 1}, (0, 0, 1))
    expect("padding", lambda s: s.tlp([s.message(0)] * 5 + [s.message(6)]), {"TLP_ACCEPTED": 1, "MSG_RSP": 1}, (0, 0, 1))
    expect("poisoned", lambda s: s.tlp([s.message(1)], poisoned=True), {"TLP_POISONED": 1}, (0, 0, 0))
    expect("poisoned long", lambda s: s.tlp([s.message(3)] * 4, poisoned=True), {"TLP_POISONED": 1}, (0, 0, 0))
    expect("poisoned vendor", lambda s: s.tlp([s.message(1)], vendor=0x1E2D, poisoned=True),
           {"TLP_DROPPED": 1}, (0, 0, 0))
    expect("poisoned disabled", lambda s: s.tlp([s.message(1)], action=(0, (REG_CTRL, 0)), poisoned=True),
           {"TLP_DROPPED": 1}, (0, 0, 0))
    expect("poisoned short", lambda s: s.tlp([s.message(6)], patterns={0: 0x7}, poisoned=True),
           {"TLP_POISONED": 1}, (0, 0, 0))
    expect("poisoned length", lambda s: s.tlp([s.message(6)] * 3, length=3, patterns={0: 0xFFF}, poisoned=True),
           {"TLP_POISONED": 1}, (0, 0, 0))
    expect("poisoned ends accepted", lambda s: (s.tlp([s.message(2)] * 7, eop=False),
                                                s.tlp([s.message(4)], poisoned=True)),
           {"TLP_ACCEPTED": 1, "TLP_MALFORMED": 1, "TLP_POISONED": 1, "MSG_REQ": 7}, (7, 0, 0))
    expect("start in poisoned", lambda s: (s.tlp([s.message(2)] * 7, eop=False, poisoned=True),
                                           s.tlp([s.message(4)])),
           {"TLP_ACCEPTED": 1, "TLP_POISONED": 1, "MSG_SNP": 1}, (0, 1, 0))
    expect("TD", lambda s: s.tlp([s.message(7)], td=True), {"TLP_ACCEPTED": 1, "MSG_RSP": 1}, (0, 0, 1))
    expect("digest", lambda s: s.tlp([s.message(7)], digest=True),
           {"TLP_ACCEPTED": 1, "TLP_MALFORMED": 1, "MSG_RSP": 1}, (0, 0, 1))
    return problems


def selftest():
    problems = known_answers()
    for name in CASES:
        stream, model, options = build_case(name)
        problems += check_intended(name, stream, model)
        if name == "workload":
            problems += [f"workload: {text}" for text in beat_rules(stream.beats) + workload_starts(stream.beats)]
        window_flags = FLAG_WINDOW_START | FLAG_WINDOW_END
        window = [number for number, beat in enumerate(stream.beats) if beat.flags & window_flags]
        if name != "workload" and window:
            problems += [f"{name}: {text}" for text in workload_starts(stream.beats[window[0]:window[-1] + 1])]
        for field, bit in (("EP", 22), ("TD", 23)):
            marked = sum(beat.data >> bit & 1 for beat in stream.beats if beat.sop)
            if marked != stream.marked[field]:
                problems.append(f"{name}: {marked} first beats have {field} set, the case set it in "
                                f"{stream.marked[field]}")
        for number, beat in enumerate(stream.beats):
            if beat.gap > 255:
                problems.append(f"{name}: beat {number} has a gap over 255")
        if len(stream.beats) > 1024 or max(len(h) for h in model.headers) > 1024 or len(model.payloads) > 512:
            problems.append(f"{name}: over the testbench's array sizes")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", metavar="FOLDER", help="write every case into FOLDER")
    parser.add_argument("--check", metavar="FOLDER", help="fail unless FOLDER holds exactly a fresh generation")
    parser.add_argument("--selftest", action="store_true", help="check the model and the stimulus")
    parser.add_argument("--summary", action="store_true", help="print each case's sizes and counters")
    parser.add_argument("--bandwidth", metavar="FOLDER", nargs="?",
                        const=pathlib.Path(__file__).parent.parent / "tests/cases",
                        help="share of an x16 link that the ingress carries for the written workload case")
    arguments = parser.parse_args()
    status = 0

    if arguments.selftest:
        problems = selftest()
        for problem in problems:
            print(f"selftest: {problem}")
        print(f"selftest: {'FAIL' if problems else 'PASS'} ({len(CASES)} cases)")
        status |= bool(problems)

    if arguments.summary:
        for name in CASES:
            stream, model, options = build_case(name)
            sizes = " ".join(f"{CLASS_NAMES[k]}={len(model.headers[k])}" for k in range(3))
            counters = " ".join(f"{key}={value}" for key, value in model.counters.items() if value)
            print(f"{name:18} beats={len(stream.beats):4} {sizes} payloads={len(model.payloads)} {counters}")

    if arguments.bandwidth:
        status |= bandwidth(arguments.bandwidth)

    files = generate() if arguments.write or arguments.check else {}
    if arguments.write:
        folder = pathlib.Path(arguments.write)
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.hex"):
            if stale.name not in files:
                stale.unlink()
        for name, text in files.items():
            (folder / name).write_text(text)

    if arguments.check:
        folder = pathlib.Path(arguments.check)
        present = {path.name for path in folder.glob("*.hex")}
        differ = sorted(name for name, text in files.items()
                        if name not in present or (folder / name).read_text() != text)
        extra = sorted(present - files.keys())
        for name in differ:
            print(f"check: {folder / name} differs from a fresh generation")
        for name in extra:
            print(f"check: {folder / name} is not generated")
        print(f"check: {'FAIL' if differ or extra else 'PASS'} ({len(files)} files)")
        status |= bool(differ or extra)

    return status


if __name__ == "__main__":
    sys.exit(main())
