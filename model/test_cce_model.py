import os
import sys
import zlib

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cce_model as m  # noqa: E402
import gen_cases  # noqa: E402


def bits_of(value, width):
    return [(value >> i) & 1 for i in range(width)]


def reverse32(value):
    return int("{:032b}".format(value)[::-1], 2)


# crc

def test_crc_hand_values():
    assert m.crc32([]) == 0x00000000
    assert m.crc32([0]) == 0x04C11DB6
    assert m.crc32([1]) == 0x00000001
    assert m.crc32([1, 1]) == 0x00000003


def test_crc_check_value():
    # CRC-32/BZIP2 of "123456789" is 0xFC891918, with each byte taken from its top bit
    stream = []
    for byte in b"123456789":
        stream += [(byte >> (7 - i)) & 1 for i in range(8)]
    assert m.crc32(stream) == 0xFC891918


def test_crc_against_zlib():
    # the reflected CRC-32 of zlib, fed bit 0 first, is our CRC bit-reversed
    for value in (0, 1, 0x123456789ABCDEF, (1 << 64) - 1, 0xA5 << 40):
        data = value.to_bytes(8, "little")
        assert m.crc32_of(value, 64) == reverse32(zlib.crc32(data))
    record = m.make_record(m.line_data(77, 12), 3, 12, 2, 0x41)
    body = record & ((1 << 607) - 1)
    assert m.record_crc(record) == reverse32(zlib.crc32(body.to_bytes(76, "little")))


def test_frame_end_outside_crc():
    record = m.make_record(m.line_data(5, 5), 1, 5, 1, 0x22)
    marked = m.set_frame_end(record, 1)
    assert m.record_crc(marked) == m.record_crc(record)
    assert m.record_crc_ok(marked)


def test_epoch_delta():
    base = m.make_record(m.line_data(3, 8), 17, 8, 4, 0)
    for epoch in (1, 0x80, 0xFF):
        moved = m.make_record(m.line_data(3, 8), 17, 8, 4, epoch)
        assert m.parse_record(moved)["crc"] == m.parse_record(base)["crc"] ^ m.epoch_crc_delta(epoch)


# header and frames

def test_header_layout():
    header = m.make_header(seq=1, line=5, version=1, epoch=0x12, start=1, ue=1, frame_end=1, crc=0xDEADBEEF)
    assert header == 1 | (5 << 20) | (1 << 30) | (0x12 << 42) | (1 << 50) | (1 << 51) | (1 << 95) | (0xDEADBEEF << 96)
    record = m.make_record(0, 0xABCDE, 0x3FF, 0xFFF, 0xFF, start=1, ue=1)
    fields = m.parse_record(record)
    assert (fields["seq"], fields["line"], fields["version"], fields["epoch"]) == (0xABCDE, 0x3FF, 0xFFF, 0xFF)
    assert (fields["start"], fields["ue"], fields["zero"], fields["frame_end"]) == (1, 1, 0, 0)
    assert (record >> 531) & 1 == 1 and (record >> 532) & 1 == 1


def test_lone_frame():
    record = m.make_record(m.line_data(1, 2), 0, 2, 1, 0, start=1)
    flits = m.pack_frame(record)
    assert len(flits) == 3
    assert flits[0] == record & ((1 << 256) - 1)
    assert flits[2] >> 128 == int("5a" * 16, 16)
    assert (flits[2] >> 95) & 1 == 1
    assert m.unpack_frame(flits) == [m.set_frame_end(record, 1)]


def test_pair_frame():
    first = m.make_record(m.line_data(1, 2), 0, 2, 1, 0, start=1)
    second = m.make_record(m.line_data(2, 3), 1, 3, 1, 0)
    flits = m.pack_frame(first, second)
    assert len(flits) == 5
    assert flits[2] == ((second & ((1 << 128) - 1)) << 128) | (first >> 512)
    assert flits[4] == second >> 384
    assert m.unpack_frame(flits) == [first, second]


def test_frame_stream():
    records = [m.make_record(0, s, s, 1, 0) for s in range(4)]
    assert len(m.frame_stream(records, [3, 1])) == 5 + 3 + 3


# acknowledgments

def test_ack_flit_layout():
    flit = m.ack_flit(m.KIND_NAK, 0x5A, 0x12345)
    assert flit & ((1 << 64) - 1) == 2 | (0x5A << 8) | (0x12345 << 16)
    assert m.parse_ack(flit) == {"kind": 2, "start": 0, "epoch": 0x5A, "seq": 0x12345, "crc_ok": True, "zero_ok": True}
    started = m.ack_flit(m.KIND_ACK, 0x5A, 7, start=1)
    assert started & 0xFF == 0x11
    assert m.parse_ack(started)["start"] == 1 and m.parse_ack(started)["zero_ok"]
    assert not m.parse_ack(m.ack_flit(m.KIND_ACK, 0, 0, corrupt_bit=70))["crc_ok"]
    assert not m.parse_ack(m.ack_flit(m.KIND_ACK, 0, 0, corrupt_bit=3))["crc_ok"]


def test_seq_compare():
    assert m.seq_after(0, m.SEQ_MOD - 1)
    assert m.seq_after(5, 4)
    assert not m.seq_after(4, 4)
    assert not m.seq_after(4, 5)
    assert m.seq_after(m.SEQ_HALF - 1, 0)
    assert not m.seq_after(m.SEQ_HALF, 0)


def started_engine(epoch=0x30):
    engine = m.Engine(epoch=epoch - 1)
    engine.reset()
    return engine


def test_start_record_and_versions():
    engine = started_engine()
    assert engine.write(5, m.line_data(1, 5)) == 0
    assert engine.write(5, m.line_data(2, 5)) is None
    record = m.parse_record(engine.stream())
    assert (record["seq"], record["line"], record["version"], record["start"]) == (0, 5, 1, 1)
    assert m.data_serial(record["data"]) == 2
    assert engine.write(5, m.line_data(3, 5)) == 1
    second = m.parse_record(engine.stream())
    assert (second["seq"], second["version"], second["start"]) == (1, 2, 0)


def test_version_wraps():
    engine = started_engine()
    engine.lines[7].version = 4095
    engine.write(7, 1)
    assert m.parse_record(engine.stream())["version"] == 0


def start_ack(engine):
    return engine.take_ack(m.ack_flit(m.KIND_ACK, engine.epoch, engine.start_seq, start=1))


def test_acceptance_after_reset():
    engine = started_engine(epoch=0x30)
    engine.write(1, 1)
    engine.stream()
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x2F, 0, start=1)) is None
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x30, 0, corrupt_bit=80, start=1)) is None
    assert engine.take_ack(m.ack_flit(3, 0x30, 0, start=1)) is None
    # a NAK 0 before the start ACK begins a new epoch, whose start record is the same record
    assert engine.take_ack(m.ack_flit(m.KIND_NAK, 0x30, 0)) == "epoch"
    assert engine.acked == m.SEQ_MOD - 1
    assert (engine.start_acked, engine.epoch, engine.start_seq, engine.resume) == (False, 0x31, 0, False)
    resent = m.parse_record(engine.resend()[0])
    assert (resent["seq"], resent["epoch"], resent["start"]) == (0, 0x31, 1)
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x30, 0, start=1)) is None
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x31, 0, start=1)) == "ack"
    assert engine.start_acked
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x31, 0, start=1)) is None
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x31, 1)) is None
    assert (engine.ack_drops, engine.naks, engine.epoch) == (6, 1, 0x31)


def test_release_4_0_nak_zero_resends_start():
    engine = m.Engine(epoch=0x2F, start_sent_once=False)
    engine.reset()
    engine.write(1, 1)
    engine.stream()
    assert engine.take_ack(m.ack_flit(m.KIND_NAK, 0x30, 0)) == "nak"
    assert (engine.start_acked, engine.epoch) == (False, 0x30)
    assert m.parse_record(engine.resend()[0])["start"] == 1
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x30, 0, start=1)) == "ack"


def test_start_record_leaves_once():
    engine = started_engine(epoch=0x30)
    engine.write(1, 1)
    engine.write(2, 2)
    # before the start record is read for sending, a timeout or link reset end is a plain resend
    assert engine.rewind() == "resend"
    assert (engine.epoch, engine.resend_from) == (0x30, 0)
    engine.stream()
    engine.stream()
    assert engine.rewind() == "epoch"
    assert (engine.epoch, engine.start_seq, engine.start_acked, engine.resume, engine.resend_from) == (0x31, 0, False, False, 0)
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x30, 0, start=1)) is None
    # every copy of a start record belongs to its own epoch
    assert [m.parse_record(r)["epoch"] for r in engine.resend()] == [0x31, 0x31]
    assert engine.rewind() == "epoch"
    assert engine.epoch == 0x32
    engine.resend()
    assert start_ack(engine) == "ack"
    assert engine.rewind() == "resend"
    assert (engine.epoch, engine.resend_from) == (0x32, 1)
    # a resume epoch keeps resume when its start is resent
    assert engine.take_ack(m.ack_flit(m.KIND_NAK, 0x32, 0)) == "epoch"
    engine.resend()
    assert engine.rewind() == "epoch"
    assert (engine.epoch, engine.start_seq, engine.resume) == (0x34, 1, True)


def test_other_answers_before_start_ack_begin_an_epoch():
    for flit in (m.ack_flit(m.KIND_ACK, 0x30, 0), m.ack_flit(m.KIND_ACK, 0x30, 1, start=1),
                 m.ack_flit(m.KIND_NAK, 0x30, 1)):
        engine = started_engine(epoch=0x30)
        engine.write(1, 1)
        engine.write(2, 2)
        engine.stream()
        engine.stream()
        assert engine.take_ack(flit) == "epoch"
        assert (engine.epoch, engine.start_seq, engine.resume) == (0x31, 0, False)
        assert (engine.ack_drops, engine.naks) == (0, 0)
        resent = [m.parse_record(record) for record in engine.resend()]
        assert [(r["seq"], r["epoch"], r["start"], r["resume"]) for r in resent] == [(0, 0x31, 1, 0), (1, 0x31, 0, 0)]
        assert all(m.record_crc_ok(record) for record in engine.resend())
        # the rest of the old epoch is dropped
        assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x30, 1)) is None
        assert engine.ack_drops == 1


def test_nak_zero_after_start_ack_begins_resume_epoch():
    engine = started_engine(epoch=0x30)
    for line in (1, 2, 3):
        engine.write(line, line)
        engine.stream()
    assert start_ack(engine) == "ack"
    assert engine.take_ack(m.ack_flit(m.KIND_NAK, 0x30, 0)) == "epoch"
    assert (engine.epoch, engine.start_seq, engine.resume, engine.naks) == (0x31, 1, True, 1)
    first = m.parse_record(engine.resend()[0])
    assert (first["seq"], first["epoch"], first["start"], first["resume"]) == (1, 0x31, 1, 1)
    # an epoch that replaces a resume epoch resumes too, until a core reset
    assert engine.take_ack(m.ack_flit(m.KIND_ACK, 0x31, 2)) == "epoch"
    assert (engine.epoch, engine.start_seq, engine.resume) == (0x32, 1, True)
    engine.reset()
    assert (engine.start_seq, engine.start_acked, engine.resume) == (0, False, False)


def test_send_path_crc_correction():
    # the CRC is affine, so changing header bits changes it by the CRC of those bits alone
    built = m.make_record(m.line_data(4, 9), 21, 9, 3, 0x10)
    sent = m.make_record(m.line_data(4, 9), 21, 9, 3, 0x11, start=1, resume=1)
    changed = (built ^ sent) & ((1 << m.CRC_LSB) - 1)
    correction = m.record_crc(changed) ^ m.record_crc(0)
    assert m.parse_record(sent)["crc"] == m.parse_record(built)["crc"] ^ correction
    assert (sent >> m.RESUME_BIT) & 1 == 1 and m.parse_record(sent)["zero"] == 0


def test_release_waits_for_ack():
    engine = started_engine()
    engine.descriptor(0x1000 | 9)
    engine.write(9, 1)
    engine.descriptor(0x2000 | 9)
    engine.descriptor(0x3000 | 10)
    assert engine.releasable() == [0x1009]
    engine.stream()
    assert engine.releasable() == []
    start_ack(engine)
    assert engine.releasable() == [0x2009, 0x300A]


def test_held_descriptor_outlives_half_the_sequence_range():
    engine = started_engine()
    engine.write(4, 1)
    engine.stream()
    engine.descriptor(0x1000 | 4)
    start_ack(engine)
    # stands for 2^19 + 1 further records, each acknowledged in turn
    engine.acked = engine.next_seq = m.SEQ_HALF + 1
    engine.write(5, 2)
    engine.stream()
    engine.take_ack(m.ack_flit(m.KIND_ACK, engine.epoch, m.SEQ_HALF + 1))
    assert engine.releasable() == [0x1004]


def test_retire_keeps_newer_version_in_flight():
    engine = started_engine()
    engine.write(4, 1)
    engine.stream()
    engine.write(4, 2)
    engine.stream()
    start_ack(engine)
    assert engine.lines[4].in_flight
    engine.take_ack(m.ack_flit(m.KIND_ACK, engine.epoch, 1))
    assert not engine.lines[4].in_flight


def test_log_full():
    engine = started_engine()
    for line in range(300):
        engine.write(line, line + 1)
    sent = [engine.stream() for _ in range(300)]
    assert sum(record is not None for record in sent) == m.LOG_ENTRIES
    assert engine.stream() is None


# mirror peer and the two recoveries

def exchange(engine, mirror, records):
    """Deliver records in order, then the mirror's answers; the block's result for each answer."""
    answers = [mirror.receive(record) for record in records]
    return [engine.take_ack(flit) for flit in answers if flit is not None]


def write_and_send(engine, lines, serial):
    records = []
    for line in lines:
        engine.write(line, m.line_data(serial, line))
        records.append(engine.stream())
    return records


def test_mirror_answers():
    mirror = m.Mirror()
    plain = m.make_record(m.line_data(1, 3), 4, 3, 1, 0x20)
    assert mirror.receive(plain ^ 1) is None
    assert m.parse_ack(mirror.receive(plain)) == m.parse_ack(m.ack_flit(m.KIND_NAK, 0x20, 0))
    start = m.make_record(m.line_data(1, 3), 4, 3, 1, 0x20, start=1)
    assert mirror.receive(start) == m.ack_flit(m.KIND_ACK, 0x20, 4, start=1)
    assert mirror.receive(m.make_record(m.line_data(1, 5), 5, 5, 1, 0x20)) == m.ack_flit(m.KIND_ACK, 0x20, 5)
    # a resent start record of the mirror's own epoch is a duplicate and rolls nothing back
    assert mirror.receive(start) == m.ack_flit(m.KIND_ACK, 0x20, 5)
    assert (mirror.expected, mirror.copy(5)) == (6, m.line_data(1, 5))
    # a damaged record and a gap get one NAK of the expected sequence
    assert mirror.receive(plain ^ 1) == m.ack_flit(m.KIND_NAK, 0x20, 6)
    assert mirror.receive(m.make_record(0, 7, 7, 1, 0x20)) is None
    ue = m.make_record(0, 6, 3, 2, 0x20, ue=1)
    assert mirror.receive(ue) == m.ack_flit(m.KIND_ACK, 0x20, 6)
    assert mirror.copy(3) == m.line_data(1, 3)
    # a new epoch clears every copy unless the start record resumes
    mirror.receive(m.make_record(0, 9, 9, 1, 0x21, start=1, resume=1))
    assert mirror.copy(5) == m.line_data(1, 5)
    mirror.receive(m.make_record(0, 0, 9, 1, 0x22, start=1))
    assert mirror.lines == {9: 0}


def test_mirror_link_restart():
    engine = started_engine(epoch=0x30)
    mirror = m.Mirror()
    assert exchange(engine, mirror, write_and_send(engine, range(4), 1)) == ["ack"] * 4

    # records 4 and 5 are lost with the loss of lock, and the mirror forgets its epoch
    write_and_send(engine, (4, 5), 2)
    engine.descriptor(0x1000 | 4)
    engine.descriptor(0x1000 | 5)
    mirror.restart_link()

    # the end of the link resets resends them, and the mirror answers each with NAK 0
    assert exchange(engine, mirror, engine.resend()) == ["epoch", None]
    assert (engine.epoch, engine.resume, engine.start_seq, engine.naks, engine.ack_drops) == (0x31, True, 4, 1, 1)
    assert engine.releasable() == []

    # record 4 is the start record of the resume epoch, and the mirror keeps its copies
    assert exchange(engine, mirror, engine.resend()) == ["ack", "ack"]
    assert (engine.acked, engine.start_acked, mirror.epoch) == (5, True, 0x31)
    assert all(mirror.copy(line) == engine.read(line) for line in range(8))
    assert engine.releasable() == [0x1004, 0x1005]


def sent_and_answered(engine, mirror, lines, serial):
    """Records sent and taken by the mirror, with the answers still on the return link."""
    return [mirror.receive(record) for record in write_and_send(engine, lines, serial)]


def copies_lost_on_forward_lock_loss(engine, mirror, lines, serial):
    """The forward link alone loses lock after the mirror took the records, with every answer still on the return
    link. The mirror forgets its epoch, the end of the link_tx reset rewinds the block, the first copy reaches the
    mirror and the second is damaged. Returns the block's result for the old answers and then the new ones."""
    answers = sent_and_answered(engine, mirror, lines, serial)
    mirror.restart_link()
    engine.rewind()
    copies = engine.resend()
    later = [mirror.receive(copies[0]), mirror.receive(copies[1] ^ 1)]
    return [engine.take_ack(flit) for flit in answers + later if flit is not None]


def test_forward_lock_loss_before_start_ack():
    engine = started_engine(epoch=0x30)
    mirror = m.Mirror()
    # the answers of the replaced epoch are dropped, and the copy is the start record of the new one
    assert copies_lost_on_forward_lock_loss(engine, mirror, range(4), 1) == [None] * 4 + ["ack", "nak"]
    assert (engine.epoch, engine.resume, engine.acked, engine.naks) == (0x31, False, 0, 1)
    assert exchange(engine, mirror, engine.resend()) == ["ack"] * 3
    assert engine.acked == 3
    assert all(mirror.copy(line) == engine.read(line) for line in range(4))


def test_release_4_0_forward_lock_loss_loses_lines():
    engine = m.Engine(epoch=0x2F, start_sent_once=False)
    engine.reset()
    mirror = m.Mirror()
    engine.descriptor(0x1000 | 3)
    # the copy of record 0 starts the mirror again and clears it, and its start ACK and NAK 1 are dropped behind ACKED 3
    assert copies_lost_on_forward_lock_loss(engine, mirror, range(4), 1) == ["ack"] * 4 + [None, None]
    assert (engine.epoch, engine.acked, mirror.expected, mirror.naked) == (0x30, 3, 1, True)
    assert [mirror.copy(line) == engine.read(line) for line in range(4)] == [True, False, False, False]
    assert engine.releasable() == [0x1003]


def resume_epoch_at_20(engine, mirror):
    """Records 0 to 19 acknowledged, then the mirror's link restarts and its NAK 0 begins a resume epoch at 20."""
    assert exchange(engine, mirror, write_and_send(engine, range(20), 1)) == ["ack"] * 20
    mirror.restart_link()
    answers = sent_and_answered(engine, mirror, range(20, 24), 2)
    assert [engine.take_ack(flit) for flit in answers] == ["epoch", None, None, None]
    assert (engine.start_seq, engine.resume) == (20, True)


def test_forward_lock_loss_before_resumed_start_ack():
    engine = started_engine(epoch=0x30)
    mirror = m.Mirror()
    resume_epoch_at_20(engine, mirror)
    resent = engine.resend()
    answers = [mirror.receive(record) for record in resent]
    mirror.restart_link()
    assert engine.rewind() == "epoch"
    copies = engine.resend()
    later = [mirror.receive(copies[0]), mirror.receive(copies[1] ^ 1)]
    assert [engine.take_ack(flit) for flit in answers + later] == [None] * 4 + ["ack", "nak"]
    assert (engine.epoch, engine.resume, engine.acked) == (0x32, True, 20)
    assert exchange(engine, mirror, engine.resend()) == ["ack"] * 3
    assert (engine.acked, mirror.expected) == (23, 24)
    assert all(mirror.copy(line) == engine.read(line) for line in range(24))


def test_release_4_0_forward_lock_loss_stops_resumed_replication():
    engine = m.Engine(epoch=0x2F, start_sent_once=False)
    engine.reset()
    mirror = m.Mirror()
    resume_epoch_at_20(engine, mirror)
    resent = engine.resend()
    answers = [mirror.receive(record) for record in resent]
    mirror.restart_link()
    assert engine.rewind() == "resend"
    copies = engine.resend()
    later = [mirror.receive(copies[0]), mirror.receive(copies[1] ^ 1)]
    assert [engine.take_ack(flit) for flit in answers + later] == ["ack"] * 4 + [None, None]
    # no copy is lost, but the mirror waits for 21 while the block has acknowledged 23
    assert (engine.acked, mirror.expected, mirror.naked) == (23, 21, True)
    assert all(mirror.copy(line) == engine.read(line) for line in range(24))
    assert exchange(engine, mirror, write_and_send(engine, [24], 3)) == []
    assert engine.rewind() == "resend"
    assert exchange(engine, mirror, engine.resend()) == []


def test_epoch_alias_after_256_core_resets():
    engine = started_engine(epoch=0x30)
    mirror = m.Mirror()
    assert exchange(engine, mirror, write_and_send(engine, (7, 500, 501), 1)) == ["ack"] * 3
    for _ in range(m.EPOCH_MOD):
        engine.reset()
    assert engine.epoch == 0x30

    records = write_and_send(engine, (500, 501, 502), 2)
    for line in (500, 501, 502):
        engine.descriptor(0x1000 | line)

    # the mirror holds epoch 0x30 to sequence 2, so every record is a duplicate answered ACK 2
    assert exchange(engine, mirror, records) == ["epoch", None, None]
    assert (engine.epoch, engine.resume, engine.acked) == (0x31, False, m.SEQ_MOD - 1)
    assert engine.releasable() == []

    # start record 0 of the new epoch clears the mirror's copies
    assert exchange(engine, mirror, engine.resend()) == ["ack", "ack", "ack"]
    assert all(mirror.copy(line) == engine.read(line) for line in (7, 500, 501, 502))
    assert mirror.copy(7) == 0
    assert engine.releasable() == [0x11F4, 0x11F5, 0x11F6]


def test_start_record_ahead_of_a_waiting_mirror():
    """The epoch has come round to the mirror's own while the mirror waits after a NAK for a sequence that the
    block's sequence 0 follows: the start record is not one that the mirror holds, so it begins a new sequence."""
    mirror = m.Mirror()
    mirror.epoch = 0x30
    mirror.expected = m.SEQ_MOD - 5
    mirror.naked = True
    mirror.lines = {7: 1}
    start = m.make_record(m.line_data(9, 9), 0, 9, 1, 0x30, start=1)
    assert m.parse_ack(mirror.receive(start))["start"] == 1
    assert (mirror.epoch, mirror.expected, mirror.naked) == (0x30, 1, False)
    assert mirror.copy(7) == 0

    # a record that is not a start record still waits for the expected one
    mirror.expected = m.SEQ_MOD - 5
    mirror.naked = True
    other = m.make_record(m.line_data(9, 9), 0, 9, 1, 0x30)
    assert mirror.receive(other) is None


# simplex release, CONTROL bit 1 (release 3.1)

def standby_lost(engine):
    """Lines 1 to 3 written and sent, and no acknowledgment taken."""
    for line in (1, 2, 3):
        engine.write(line, line)
        engine.stream()
    engine.descriptor(0x1000 | 1)
    engine.descriptor(0x2000 | 8)
    engine.descriptor(0x3000 | 2)
    engine.descriptor(0x4000 | 3)


def test_control_read_back():
    engine = started_engine()
    assert engine.read_control() == 0b01
    for value in (0b11, 0b10, 0b00, 0b01):
        engine.write_control(value)
        assert engine.read_control() == value
    engine.write_control(0xFFFFFFFF)
    assert engine.read_control() == 0b11


def test_core_reset_clears_simplex():
    engine = started_engine()
    engine.write_control(0b10)
    engine.reset()
    assert engine.read_control() == 0b01
    assert not engine.simplex


def test_ring_reset_keeps_simplex():
    engine = started_engine()
    engine.write_control(0b10)
    engine.ring_reset()
    assert engine.read_control() == 0b10


def test_simplex_releases_without_ack():
    engine = started_engine()
    standby_lost(engine)
    assert engine.releasable() == []
    engine.write_control(0b11)
    assert engine.releasable() == [0x1001, 0x2008, 0x3002, 0x4003]
    engine.write(1, 4)
    engine.descriptor(0x5000 | 1)
    assert engine.releasable() == [0x5001]


def test_simplex_with_full_log():
    engine = started_engine()
    for line in range(300):
        engine.write(line, line + 1)
    while engine.stream() is not None:
        pass
    assert engine.log_full()
    engine.descriptor(0x1000 | 7)
    engine.descriptor(0x2000 | 299)
    assert engine.releasable() == []
    engine.write_control(0b11)
    assert engine.releasable() == [0x1007, 0x2000 | 299]
    assert engine.stream() is None


def test_simplex_keeps_records():
    engine = started_engine()
    engine.write_control(0b11)
    engine.write(6, 1)
    assert m.parse_record(engine.stream())["line"] == 6
    engine.write_control(0b10)
    engine.write(7, 1)
    assert engine.stream() is None
    assert engine.read_control() == 0b10


def test_simplex_cleared_holds_again():
    engine = started_engine()
    engine.write_control(0b11)
    standby_lost(engine)
    engine.write_control(0b01)
    # looked up while the bit was 1, and still tagged
    assert engine.releasable() == []
    start_ack(engine)
    assert engine.releasable() == [0x1001, 0x2008]
    engine.take_ack(m.ack_flit(m.KIND_ACK, engine.epoch, 2))
    assert engine.releasable() == [0x3002, 0x4003]


def test_release_3_0_has_no_simplex():
    engine = m.Engine(epoch=0x2F, release=(3, 0))
    engine.reset()
    engine.write_control(0b11)
    assert engine.read_control() == 0b01
    standby_lost(engine)
    assert engine.releasable() == []
    start_ack(engine)
    engine.take_ack(m.ack_flit(m.KIND_ACK, engine.epoch, 2))
    assert engine.releasable() == [0x1001, 0x2008, 0x3002, 0x4003]


def test_data_word():
    assert m.line_data(0, 12) == 0
    assert m.data_serial(m.line_data(0x12345678, 3)) == 0x12345678
    # 0x9E3779B1 ^ 0x13C6E = 0x9E3645DF, times 0x2C1B3C6D is 0xC80103F3, ^ 0xC8010 gives 0xC80D83E3
    assert m.data_word(1, 0, 0) == (1 << 32) | 0xC80D83E3


# case files

def test_cases_are_current(tmp_path):
    for name, text in gen_cases.generate():
        committed = os.path.join(gen_cases.CASES, name)
        assert os.path.exists(committed), name + " is missing"
        with open(committed) as handle:
            assert handle.read() == text, name + " differs from what the generator writes"


def test_unreadable_case_rejected(tmp_path, monkeypatch):
    (tmp_path / "bad.txt").write_text("write 1024\n")
    monkeypatch.setattr(gen_cases, "CASES", str(tmp_path))
    with pytest.raises(SystemExit):
        gen_cases.directed("bad")
