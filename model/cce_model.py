"""Transaction-level reference model of Maglic-CCE, ordered by events, not cycles."""

from collections import deque

LINES = 1024
BANKS = 2
WORDS = 8
SEQ_BITS = 20
SEQ_MOD = 1 << SEQ_BITS
SEQ_HALF = SEQ_MOD >> 1
VERSION_MOD = 4096
EPOCH_MOD = 256
LOG_ENTRIES = 256
TIMEOUT_CYCLES = 4096

CONTROL_STREAM_ENABLE = 1 << 0
CONTROL_SIMPLEX = 1 << 1

RECORD_BITS = 640
FLIT_BITS = 256
FILLER = int("5a" * 16, 16)

KIND_ACK = 1
KIND_NAK = 2

# header fields, bit offsets within the record
SEQ_LSB = 512
LINE_LSB = 532
VERSION_LSB = 542
EPOCH_LSB = 554
START_BIT = 562
UE_BIT = 563
RESUME_BIT = 564
ZERO_LSB = 565
ZERO_MSB = 606
FRAME_END_BIT = 607
CRC_LSB = 608

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def crc32(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = ((crc >> 31) & 1) ^ bit
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def crc32_of(value, width):
    return crc32((value >> i) & 1 for i in range(width))


def record_crc(record):
    # bits 606:0, then a zero standing in for the frame-end bit
    body = record & ((1 << FRAME_END_BIT) - 1)
    return crc32_of(body, FRAME_END_BIT + 1)


def seq_after(a, b):
    """True when sequence a lies after b, modulo 2^20 within half the range."""
    distance = (a - b) % SEQ_MOD
    return 0 < distance < SEQ_HALF


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# test data

def data_word(serial, line, word):
    """Bench data: serial in bits 63:32, a hash of serial, line and word below."""
    x = (serial * 0x9E3779B1 + line * 0x85EBCA77 + word * 0xC2B2AE3D) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return ((serial & MASK32) << 32) | x


def line_data(serial, line):
    if serial == 0:
        return 0
    data = 0
    for word in range(WORDS):
        data |= data_word(serial, line, word) << (64 * word)
    return data


def data_serial(data):
    return field(data, 32, 32)


# records

def make_header(seq, line, version, epoch, start=0, ue=0, frame_end=0, crc=0, resume=0):
    header = seq & (SEQ_MOD - 1)
    header |= (line & 0x3FF) << 20
    header |= (version & 0xFFF) << 30
    header |= (epoch & 0xFF) << 42
    header |= (start & 1) << 50
    header |= (ue & 1) << 51
    header |= (resume & 1) << 52
    header |= (frame_end & 1) << 95
    header |= (crc & MASK32) << 96
    return header


def make_record(data, seq, line, version, epoch, start=0, ue=0, frame_end=0, resume=0):
    header = make_header(seq, line, version, epoch, start, ue, resume=resume)
    record = (data & ((1 << 512) - 1)) | (header << 512)
    record |= record_crc(record) << CRC_LSB
    record |= (frame_end & 1) << FRAME_END_BIT
    return record


def parse_record(record):
    return {
        "data": record & ((1 << 512) - 1),
        "seq": field(record, SEQ_LSB, 20),
        "line": field(record, LINE_LSB, 10),
        "version": field(record, VERSION_LSB, 12),
        "epoch": field(record, EPOCH_LSB, 8),
        "start": field(record, START_BIT, 1),
        "ue": field(record, UE_BIT, 1),
        "resume": field(record, RESUME_BIT, 1),
        "zero": field(record, ZERO_LSB, ZERO_MSB - ZERO_LSB + 1),
        "frame_end": field(record, FRAME_END_BIT, 1),
        "crc": field(record, CRC_LSB, 32),
    }


def record_crc_ok(record):
    return field(record, CRC_LSB, 32) == record_crc(record)


def set_frame_end(record, value):
    return (record & ~(1 << FRAME_END_BIT)) | ((value & 1) << FRAME_END_BIT)


def epoch_crc_delta(epoch):
    """CRC change caused by the epoch field alone, since the CRC is affine."""
    return record_crc(make_header(0, 0, 0, epoch) << 512) ^ record_crc(0)


# frames

def pack_frame(first, second=None):
    if second is None:
        first = set_frame_end(first, 1)
        frame = first | (FILLER << RECORD_BITS)
        count = 3
    else:
        first = set_frame_end(first, 0)
        second = set_frame_end(second, 0)
        frame = first | (second << RECORD_BITS)
        count = 5
    return [field(frame, FLIT_BITS * k, FLIT_BITS) for k in range(count)]


def unpack_frame(flits):
    frame = 0
    for k, flit in enumerate(flits):
        frame |= flit << (FLIT_BITS * k)
    first = field(frame, 0, RECORD_BITS)
    if len(flits) == 3:
        if field(first, FRAME_END_BIT, 1) != 1 or field(frame, RECORD_BITS, 128) != FILLER:
            raise ValueError("bad three-flit frame")
        return [first]
    if len(flits) == 5:
        return [first, field(frame, RECORD_BITS, RECORD_BITS)]
    raise ValueError("a frame has three or five flits")


def frame_stream(records, bursts):
    """Pack a record stream: each burst is a run of records with no pause,
    paired two to a frame, and an odd last record closes its own frame."""
    flits = []
    index = 0
    for size in bursts:
        burst = records[index:index + size]
        index += size
        while len(burst) >= 2:
            flits.extend(pack_frame(burst[0], burst[1]))
            burst = burst[2:]
        if burst:
            flits.extend(pack_frame(burst[0]))
    return flits


# acknowledgments

def ack_flit(kind, epoch, seq, corrupt_bit=None, start=0):
    message = (kind & 0xF) | ((start & 1) << 4) | ((epoch & 0xFF) << 8) | ((seq & (SEQ_MOD - 1)) << 16)
    flit = message | (crc32_of(message, 64) << 64)
    if corrupt_bit is not None:
        flit ^= 1 << corrupt_bit
    return flit


def parse_ack(flit):
    message = flit & MASK64
    return {
        "kind": field(flit, 0, 4),
        "start": field(flit, 4, 1),
        "epoch": field(flit, 8, 8),
        "seq": field(flit, 16, 20),
        "crc_ok": field(flit, 64, 32) == crc32_of(message, 64),
        "zero_ok": field(flit, 5, 3) == 0 and field(flit, 36, 28) == 0,
    }


# engine

class Line:
    __slots__ = ("data", "version", "seq", "dirty", "in_flight")

    def __init__(self):
        self.data = 0
        self.version = 0
        self.seq = 0
        self.dirty = False
        self.in_flight = False


class Engine:
    """Order-of-events model of the block between the host and the mirror."""

    def __init__(self, epoch=0, release=(3, 1), start_sent_once=True):
        self.epoch = epoch
        # release 4.0 sends the start record again until its start ACK is taken
        self.start_sent_once = start_sent_once
        # CONTROL bit 1 (simplex release) exists from release 3.1 on
        self.control_bits = CONTROL_STREAM_ENABLE
        if release >= (3, 1):
            self.control_bits |= CONTROL_SIMPLEX
        self.clear()

    def reset(self):
        # EPOCH alone survives a core reset and advances when it ends
        self.epoch = (self.epoch + 1) % EPOCH_MOD
        self.clear()

    def clear(self):
        self.stream_enable = True
        self.simplex = False
        self.lines = [Line() for _ in range(LINES)]
        self.queue = deque()
        self.next_seq = 0
        self.acked = SEQ_MOD - 1
        self.last_sent = None
        self.log = {}
        self.start_seq = 0
        self.start_acked = False
        self.start_sent = False
        self.resume = False
        self.ack_drops = 0
        self.naks = 0
        self.records = 0
        self.resend_from = None
        self.descriptors = deque()

    def ring_reset(self):
        """A ring reset drops a ring packet in progress, and the core's registers keep their values."""

    # control register

    def write_control(self, value):
        value &= self.control_bits
        self.stream_enable = bool(value & CONTROL_STREAM_ENABLE)
        self.simplex = bool(value & CONTROL_SIMPLEX)

    def read_control(self):
        value = CONTROL_STREAM_ENABLE if self.stream_enable else 0
        if self.simplex:
            value |= CONTROL_SIMPLEX
        return value

    @staticmethod
    def bank(line):
        return line % BANKS

    @staticmethod
    def index(line):
        return line // BANKS

    # host port

    def write(self, line, data):
        state = self.lines[line]
        state.data = data
        if state.dirty:
            return None
        state.dirty = True
        state.version = (state.version + 1) % VERSION_MOD
        state.seq = self.next_seq
        self.next_seq = (self.next_seq + 1) % SEQ_MOD
        self.queue.append(line)
        return state.seq

    def read(self, line):
        return self.lines[line].data

    # streamer

    def log_full(self):
        if self.last_sent is None:
            return False
        outstanding = (self.next_record_seq() - self.acked - 1) % SEQ_MOD
        return outstanding >= LOG_ENTRIES

    def next_record_seq(self):
        return (self.acked + 1 + len(self.log)) % SEQ_MOD

    def stream(self):
        if not self.stream_enable or not self.queue or self.log_full():
            return None
        line = self.queue.popleft()
        state = self.lines[line]
        state.dirty = False
        state.in_flight = True
        record = make_record(state.data, state.seq, line, state.version, self.epoch)
        self.log[state.seq] = record
        self.last_sent = state.seq
        self.records = (self.records + 1) % 65536
        return self.on_wire(record)

    def on_wire(self, record):
        """The record as sent now: current epoch, start and resume bits, and the CRC over them."""
        fields = parse_record(record)
        start = int(fields["seq"] == self.start_seq and not self.start_acked)
        if start:
            self.start_sent = True
        return make_record(fields["data"], fields["seq"], fields["line"], fields["version"], self.epoch,
                           start=start, ue=fields["ue"], resume=int(start and self.resume))

    def more_coming(self):
        return bool(self.queue)

    # acknowledgments

    def take_ack(self, flit):
        """Apply the acceptance rule. Returns 'ack', 'nak', 'epoch' (a new epoch begun) or None (dropped)."""
        ack = parse_ack(flit)
        seq = ack["seq"]
        nak_zero = ack["kind"] == KIND_NAK and seq == 0
        if not ack["crc_ok"] or ack["kind"] not in (KIND_ACK, KIND_NAK) or ack["epoch"] != self.epoch:
            return self.drop()

        if not self.start_acked:
            first = (self.acked + 1) % SEQ_MOD
            if ack["kind"] == KIND_ACK and ack["start"] and seq == first and first in self.log:
                self.retire(seq)
                self.start_acked = True
                return "ack"
            if nak_zero:
                # the mirror missed the start record
                self.count_nak()
                if not self.start_sent_once:
                    self.resend_from = first
                    return "nak"
            # otherwise the mirror already holds this epoch, or the start ACK was lost
            self.begin_epoch()
            return "epoch"

        if nak_zero:
            # the mirror lost its epoch when its link restarted
            self.count_nak()
            self.begin_epoch()
            return "epoch"
        if self.last_sent is None or not seq_after(seq, self.acked) or seq_after(seq, self.last_sent):
            return self.drop()
        new_acked = seq if ack["kind"] == KIND_ACK else (seq - 1) % SEQ_MOD
        self.retire(new_acked)
        if ack["kind"] == KIND_NAK:
            self.count_nak()
            self.resend_from = seq
            return "nak"
        return "ack"

    def drop(self):
        self.ack_drops = min(self.ack_drops + 1, 0xFFFF)
        return None

    def count_nak(self):
        self.naks = min(self.naks + 1, 0xFFFF)

    def begin_epoch(self):
        """A new epoch without a core reset: lines are kept and the numbering goes on."""
        self.resume = self.resume or self.start_acked
        self.epoch = (self.epoch + 1) % EPOCH_MOD
        self.start_acked = False
        self.start_sent = False
        self.start_seq = (self.acked + 1) % SEQ_MOD
        self.resend_from = self.start_seq

    def rewind(self):
        """A timeout, or the end of a link_tx or link_rx reset. Once the start record has left and until its start
        ACK, a new epoch begins, so that no epoch sends its start record twice. Returns 'epoch' or 'resend'."""
        if self.start_sent_once and self.start_sent and not self.start_acked:
            self.begin_epoch()
            return "epoch"
        self.resend_from = (self.acked + 1) % SEQ_MOD
        return "resend"

    def retire(self, new_acked):
        while self.acked != new_acked:
            self.acked = (self.acked + 1) % SEQ_MOD
            record = self.log.pop(self.acked)
            header = parse_record(record)
            state = self.lines[header["line"]]
            if state.version == header["version"]:
                state.in_flight = False
        # a tag left waiting would compare as ahead again after 2^19 more records
        self.descriptors = deque(
            (value, None if tag is not None and not seq_after(tag, self.acked) else tag)
            for value, tag in self.descriptors)

    def resend(self):
        """Records for go-back-N, from the first unacknowledged one on."""
        records = []
        seq = (self.acked + 1) % SEQ_MOD
        while seq in self.log:
            records.append(self.on_wire(self.log[seq]))
            seq = (seq + 1) % SEQ_MOD
        self.resend_from = None
        return records

    # descriptors

    def descriptor(self, value):
        line = value & 0x3FF
        state = self.lines[line]
        if state.dirty or state.in_flight:
            tag = state.seq
        else:
            tag = None
        self.descriptors.append((value, tag))

    def releasable(self):
        """Descriptors that may leave now, in arrival order."""
        released = []
        while self.descriptors:
            value, tag = self.descriptors[0]
            # simplex release masks the wait at the head only, so a held descriptor keeps its tag
            if tag is not None and seq_after(tag, self.acked) and not self.simplex:
                break
            released.append(value)
            self.descriptors.popleft()
        return released


# mirror peer

class Mirror:
    """The standby's side of the link, as the block relies on it."""

    def __init__(self):
        self.epoch = None
        self.expected = 0
        self.naked = False
        self.lines = {}

    def restart_link(self):
        """The mirror forgets its epoch and keeps its copies."""
        self.epoch = None
        self.naked = False

    def copy(self, line):
        return self.lines.get(line, 0)

    def receive(self, record):
        """Take one record. Returns the acknowledgment flit, or None."""
        if not record_crc_ok(record):
            return self.nak_expected()
        fields = parse_record(record)
        seq = fields["seq"]
        own = self.epoch is not None and fields["epoch"] == self.epoch
        # a start record that the mirror does not hold begins a new sequence, also in its own epoch
        if fields["start"] and (not own or seq_after(seq, self.expected)):
            if not fields["resume"]:
                self.lines = {}
            self.epoch = fields["epoch"]
            self.apply(fields)
            return ack_flit(KIND_ACK, self.epoch, seq, start=1)
        if not own:
            return None if self.naked else ack_flit(KIND_NAK, fields["epoch"], 0)
        if seq == self.expected:
            self.apply(fields)
            return ack_flit(KIND_ACK, self.epoch, seq)
        if seq_after(seq, self.expected):
            return self.nak_expected()
        return ack_flit(KIND_ACK, self.epoch, (self.expected - 1) % SEQ_MOD)

    def nak_expected(self):
        if self.epoch is None or self.naked:
            return None
        self.naked = True
        return ack_flit(KIND_NAK, self.epoch, self.expected)

    def apply(self, fields):
        # an uncorrectable record is acknowledged in sequence and its line keeps the earlier copy
        if not fields["ue"]:
            self.lines[fields["line"]] = fields["data"]
        self.expected = (fields["seq"] + 1) % SEQ_MOD
        self.naked = False
