"""Tests of the reference model against the rules of the interface specification."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.nightjar_model import (  # noqa: E402
    AGING_MIN,
    COUNTER_MAX,
    IRQ_ALARM_DROP,
    IRQ_EVENT,
    IRQ_OVERFLOW,
    LATE_PACKETS,
    LOST_PACKETS,
    MALFORMED_PACKETS,
    OKAY,
    REG_AGING,
    REG_ALARM_DROPS,
    REG_EVENT,
    REG_ID,
    REG_IRQ_ENABLE,
    REG_IRQ_STATUS,
    REG_PROFILE,
    REG_SLICE_STATUS,
    REG_STATUS,
    REG_SUMMARY,
    RESYNCS,
    RUN_MAX,
    RX_OCTETS,
    RX_PACKETS,
    SLVERR,
    STATUS_AIS,
    STATUS_LOF,
    STATUS_LOS,
    STATUS_RDI,
    WORD_COUNTER,
    WORD_RX,
    WORD_TX,
    Descriptor,
    NightjarModel,
    Verdict,
    circuit_address,
    classify,
    run_increment,
    slice_register_address,
)

PASS_CYCLES = 3072


# Common steps

def enable(model, circuit, expected=0, profile=0, slice_index=0):
    data = expected | 1 << 16 | profile << 17
    assert model.write(circuit_address(slice_index, circuit, WORD_RX), data) == OKAY


def set_profile(model, profile, entry, exit_run):
    assert model.write(REG_PROFILE + 4 * profile, entry | exit_run << 8) == OKAY


def set_aging(model, profile, period):
    assert model.write(REG_AGING + 4 * profile, period) == OKAY


def send(model, circuit, seq, slice_index=0, **fields):
    return model.descriptor(slice_index, Descriptor(circuit, seq, **fields))


def rx(model, circuit, slice_index=0):
    return model.slices[slice_index].rx[circuit]


def counter(model, circuit, index, slice_index=0):
    return model.slices[slice_index].counters[circuit][index]


def tick_pass(model, profile=0, slice_index=0):
    model.aging_tick(profile)
    model.scan_pass(slice_index)


def pop_events(model):
    words = []
    while True:
        response, word = model.read(REG_EVENT)
        assert response == OKAY
        if not word:
            return words
        words.append(word)


# Sequence verdicts

def test_descriptor_fields():
    word = 0xFFFFF << 44 | 0x2345 << 30 | 1 << 29 | 2 << 27 | 1 << 25 | 0xBEEF << 9 | 0x1AB
    descriptor = Descriptor.unpack(word)
    assert descriptor == Descriptor(0x1AB, 0xBEEF, l=True, r=False, m=2, malformed=True, length=0x2345)
    assert descriptor.pack() == word & ((1 << 44) - 1)


def test_in_order_advances_expected():
    model = NightjarModel()
    enable(model, 3, expected=10)
    command = send(model, 3, 10, length=100)
    assert rx(model, 3).expected == 11
    assert not command.discard
    assert counter(model, 3, RX_PACKETS) == 1
    assert counter(model, 3, RX_OCTETS) == 100


def test_gap_counts_lost_packets():
    model = NightjarModel()
    enable(model, 3, expected=10)
    command = send(model, 3, 14)
    assert rx(model, 3).expected == 15
    assert not command.discard
    assert counter(model, 3, LOST_PACKETS) == 4
    assert counter(model, 3, RX_PACKETS) == 1


def test_late_and_duplicate_are_discarded():
    model = NightjarModel()
    enable(model, 3, expected=10)
    send(model, 3, 10, l=True)
    late = send(model, 3, 8)
    duplicate = send(model, 3, 10)
    assert late.discard and duplicate.discard
    assert rx(model, 3).expected == 11
    assert rx(model, 3).l
    assert counter(model, 3, LATE_PACKETS) == 2
    assert counter(model, 3, RX_PACKETS) == 1


def test_stray_resynchronizes():
    model = NightjarModel()
    enable(model, 3, expected=10)
    command = send(model, 3, 5000)
    assert not command.discard
    assert rx(model, 3).expected == 5001
    assert counter(model, 3, RESYNCS) == 1
    assert counter(model, 3, LOST_PACKETS) == 0


def test_malformed_leaves_state():
    model = NightjarModel()
    enable(model, 3, expected=10)
    command = send(model, 3, 10, malformed=True, l=True)
    assert command.discard and not command.ais
    assert rx(model, 3).expected == 10
    assert not rx(model, 3).l
    assert counter(model, 3, MALFORMED_PACKETS) == 1
    assert counter(model, 3, RX_PACKETS) == 0


@pytest.mark.parametrize(
    "expected, seq, verdict",
    [
        (1000, 1000, Verdict.IN_ORDER),
        (1000, 1001, Verdict.GAP),
        (1000, 1255, Verdict.GAP),
        (1000, 1256, Verdict.STRAY),
        (1000, 999, Verdict.LATE),
        (1000, 744, Verdict.LATE),
        (1000, 743, Verdict.STRAY),
        (65535, 0, Verdict.GAP),
        (65534, 2, Verdict.GAP),
        (1, 65535, Verdict.LATE),
        (200, 65480, Verdict.LATE),
        (200, 65479, Verdict.STRAY),
    ],
)
def test_window_edges(expected, seq, verdict):
    assert classify(expected, seq)[0] is verdict


def test_wrap_65535_to_0():
    model = NightjarModel()
    enable(model, 7, expected=65535)
    send(model, 7, 65535)
    assert rx(model, 7).expected == 0
    command = send(model, 7, 0)
    assert not command.discard
    assert rx(model, 7).expected == 1
    assert counter(model, 7, LOST_PACKETS) == 0
    assert counter(model, 7, RESYNCS) == 0


def test_gap_across_wrap():
    model = NightjarModel()
    enable(model, 7, expected=65534)
    send(model, 7, 2)
    assert counter(model, 7, LOST_PACKETS) == 4
    assert rx(model, 7).expected == 3


def test_stray_then_in_order_traffic():
    model = NightjarModel()
    enable(model, 9, expected=100)
    send(model, 9, 100)
    send(model, 9, 40000)
    assert rx(model, 9).expected == 40001

    # The next genuine packet is a stray again and brings E back
    command = send(model, 9, 101)
    assert not command.discard
    assert rx(model, 9).expected == 102
    send(model, 9, 102)
    assert counter(model, 9, RESYNCS) == 2
    assert counter(model, 9, LATE_PACKETS) == 0
    assert counter(model, 9, LOST_PACKETS) == 0
    assert counter(model, 9, RX_PACKETS) == 4


def test_disabled_circuit_is_ignored():
    model = NightjarModel()
    assert send(model, 4, 0, l=True) is None
    assert counter(model, 4, RX_PACKETS) == 0
    assert model.commands[0] == []
    assert pop_events(model) == []


# LOPS

def test_lops_entry_by_gap():
    model = NightjarModel()
    set_profile(model, 0, entry=5, exit_run=3)
    enable(model, 1, expected=0)
    send(model, 1, 4)
    assert not rx(model, 1).lops
    command = send(model, 1, 10)
    assert rx(model, 1).lops
    assert command.ais and not command.discard
    assert rx(model, 1).run == 0
    event = pop_events(model)[-1]
    assert event >> 20 & 1 and event >> 12 & 1


def test_lops_entry_by_silence():
    model = NightjarModel()
    set_profile(model, 0, entry=3, exit_run=3)
    enable(model, 1)
    send(model, 1, 0)

    tick_pass(model)
    assert rx(model, 1).idle and rx(model, 1).run == 0
    for run in (1, 2):
        tick_pass(model)
        assert rx(model, 1).run == run and not rx(model, 1).lops
    tick_pass(model)
    assert rx(model, 1).lops

    command = model.commands[0][-1]
    assert command.scan and command.ais and not command.discard
    assert command.pack() == 1 << 12 | 1 << 9 | 1


def test_lops_exit_after_good_run():
    model = NightjarModel()
    set_profile(model, 0, entry=2, exit_run=3)
    enable(model, 1)
    send(model, 1, 5)
    assert rx(model, 1).lops
    send(model, 1, 6)
    send(model, 1, 7)
    assert rx(model, 1).lops and rx(model, 1).run == 2
    command = send(model, 1, 8)
    assert not rx(model, 1).lops and not command.ais
    assert rx(model, 1).run == 0


def test_gap_and_silence_break_good_run():
    model = NightjarModel()
    set_profile(model, 0, entry=2, exit_run=3)
    enable(model, 1)
    send(model, 1, 5)
    send(model, 1, 6)
    send(model, 1, 7)
    assert rx(model, 1).run == 2
    send(model, 1, 9)
    assert rx(model, 1).lops and rx(model, 1).run == 1

    tick_pass(model)
    tick_pass(model)
    assert rx(model, 1).lops and rx(model, 1).run == 0


def test_entry_packet_does_not_count_for_exit():
    model = NightjarModel()
    set_profile(model, 0, entry=2, exit_run=1)
    enable(model, 1)
    send(model, 1, 5)
    assert rx(model, 1).lops
    send(model, 1, 6)
    assert not rx(model, 1).lops


def test_gap_in_lops_restarts_run_without_exit():
    model = NightjarModel()
    set_profile(model, 0, entry=2, exit_run=1)
    enable(model, 1)
    send(model, 1, 5)
    send(model, 1, 7)
    assert rx(model, 1).lops and rx(model, 1).run == 1


def test_entry_threshold_lowered_mid_run():
    model = NightjarModel()
    set_profile(model, 0, entry=8, exit_run=8)
    enable(model, 1)
    send(model, 1, 0)
    for _ in range(6):
        tick_pass(model)
    assert rx(model, 1).run == 5 and not rx(model, 1).lops

    set_profile(model, 0, entry=4, exit_run=8)
    assert not rx(model, 1).lops
    tick_pass(model)
    assert rx(model, 1).lops


def test_exit_threshold_lowered_mid_run():
    model = NightjarModel()
    set_profile(model, 0, entry=2, exit_run=8)
    enable(model, 1)
    send(model, 1, 5)
    for seq in range(6, 11):
        send(model, 1, seq)
    assert rx(model, 1).lops and rx(model, 1).run == 5

    set_profile(model, 0, entry=2, exit_run=3)
    send(model, 1, 11)
    assert not rx(model, 1).lops


def test_run_count_saturates():
    assert run_increment(RUN_MAX - 1) == RUN_MAX
    assert run_increment(RUN_MAX) == RUN_MAX

    model = NightjarModel()
    set_profile(model, 0, entry=127, exit_run=127)
    enable(model, 1)
    send(model, 1, 0)
    tick_pass(model)
    highest = 0
    for _ in range(126):
        tick_pass(model)
        highest = max(highest, model.read(circuit_address(0, 1, WORD_RX))[1] >> 25)
    assert highest == 126 and not rx(model, 1).lops
    tick_pass(model)
    assert rx(model, 1).lops and rx(model, 1).run == 0


def check_scan_and_gap_compared(model):
    set_profile(model, 0, entry=8, exit_run=8)
    enable(model, 1, expected=99)
    send(model, 1, 99)

    # One tick per packet interval, the first after 99 marks the circuit idle
    for _ in range(6):
        tick_pass(model)
    assert rx(model, 1).run == 5 and not rx(model, 1).lops

    command = send(model, 1, 105)
    assert counter(model, 1, LOST_PACKETS) == 5
    assert not rx(model, 1).lops
    assert not command.ais


def test_scan_count_and_gap_are_compared():
    check_scan_and_gap_compared(NightjarModel())


def test_check_fails_on_model_that_adds_gap(monkeypatch):
    monkeypatch.setattr(
        NightjarModel,
        "gap_enters_lops",
        staticmethod(lambda run, gap, entry: run + gap >= entry),
    )
    with pytest.raises(AssertionError):
        check_scan_and_gap_compared(NightjarModel())


def test_two_profiles_four_to_one():
    model = NightjarModel()
    fast_interval = 2 * PASS_CYCLES
    slow_interval = 4 * fast_interval
    for profile in (0, 1):
        set_profile(model, profile, entry=4, exit_run=2)
    set_aging(model, 0, fast_interval)
    set_aging(model, 1, slow_interval)
    enable(model, 10, profile=0)
    enable(model, 11, profile=1)
    circuits = {10: fast_interval, 11: slow_interval}
    next_seq = {10: 0, 11: 0}
    last_sent = {}
    entered_at = {}

    silent_from = 64 * PASS_CYCLES
    for step in range(128):
        now = step * PASS_CYCLES
        for circuit, interval in circuits.items():
            if now % interval == 0 and now < silent_from:
                send(model, circuit, next_seq[circuit])
                next_seq[circuit] += 1
                last_sent[circuit] = now
        model.advance(PASS_CYCLES)
        model.scan_pass(0)
        for circuit in circuits:
            if now < silent_from:
                assert not rx(model, circuit).lops
            elif rx(model, circuit).lops and circuit not in entered_at:
                entered_at[circuit] = now + PASS_CYCLES

    for circuit, interval in circuits.items():
        missing = (entered_at[circuit] - last_sent[circuit]) // interval - 1
        assert missing == 4


def test_aging_write_restarts_timer():
    model = NightjarModel()
    set_aging(model, 0, 4000)
    model.advance(3000)
    set_aging(model, 0, 4000)
    model.advance(3000)
    assert not model.slices[0].pending_ticks
    model.advance(1000)
    assert model.slices[5].pending_ticks == 1


def test_ticks_are_taken_at_pass_start():
    model = NightjarModel()
    set_profile(model, 0, entry=1, exit_run=1)
    enable(model, 1)
    send(model, 1, 0)
    model.start_pass(0)
    model.aging_tick(0)
    model.visit(0, 1)
    assert not rx(model, 1).idle
    model.start_pass(0)
    model.visit(0, 1)
    assert rx(model, 1).idle


def test_other_profile_tick_does_not_age():
    model = NightjarModel()
    enable(model, 1, profile=2)
    send(model, 1, 0)
    for _ in range(20):
        tick_pass(model, profile=0)
    assert not rx(model, 1).idle and not rx(model, 1).lops


def test_scan_visit_without_room_is_not_done():
    model = NightjarModel()
    set_profile(model, 0, entry=1, exit_run=1)
    enable(model, 1)
    send(model, 1, 0)
    tick_pass(model)
    model.aging_tick(0)
    model.start_pass(0)
    assert model.visit(0, 1, room=False) is False
    assert not rx(model, 1).lops and rx(model, 1).run == 0
    assert model.visit(0, 1) is True
    assert rx(model, 1).lops


# Commands and control words

def test_command_ais_and_rdi():
    model = NightjarModel()
    enable(model, 2)
    assert send(model, 2, 0, l=True).ais
    command = send(model, 2, 1, m=0b10)
    assert command.rdi and not command.ais
    assert not send(model, 2, 2, m=0b11).rdi
    assert send(model, 2, 3, r=True).rdi
    assert send(model, 2, 1, l=True).rdi
    assert send(model, 2, 1, l=True).pack() & 0xE00 == 0xC00


def test_control_word():
    model = NightjarModel()
    model.framer_update(5, STATUS_LOS | STATUS_RDI)
    assert model.write(circuit_address(0, 5, WORD_TX), 65535) == OKAY
    word = model.cw_request(0, 5)
    assert word == 1 << 27 | 0b10 << 24 | 65535
    assert model.cw_request(0, 5) & 0xFFFF == 0

    set_profile(model, 0, entry=1, exit_run=1)
    enable(model, 5)
    send(model, 5, 3)
    model.framer_update(5, STATUS_AIS)
    assert model.cw_request(0, 5) == 1 << 27 | 1 << 26 | 1


@pytest.mark.parametrize("status", [STATUS_LOS, STATUS_AIS, STATUS_LOF])
def test_control_word_l_from_each_defect(status):
    model = NightjarModel()
    model.framer_update(9, status)
    assert model.cw_request(0, 9) == 1 << 27


def test_tx_write_keeps_status():
    model = NightjarModel()
    model.framer_update(0x205, STATUS_AIS)
    assert model.write(circuit_address(1, 5, WORD_TX), 0xFFFF1234) == OKAY
    assert model.read(circuit_address(1, 5, WORD_TX)) == (OKAY, STATUS_AIS << 16 | 0x1234)


def test_rx_write_clears_other_fields():
    model = NightjarModel()
    set_profile(model, 3, entry=1, exit_run=5)
    enable(model, 6, profile=3)
    send(model, 6, 4, l=True, r=True)
    assert rx(model, 6).lops
    assert model.write(circuit_address(0, 6, WORD_RX), 0xFFF0_0000 | 7 << 17 | 1 << 16 | 77) == OKAY
    assert model.read(circuit_address(0, 6, WORD_RX)) == (OKAY, 7 << 17 | 1 << 16 | 77)


# Counters

def test_counters_saturate():
    model = NightjarModel()
    enable(model, 8)
    model.slices[0].counters[8][RX_OCTETS] = COUNTER_MAX - 10
    model.slices[0].counters[8][LOST_PACKETS] = COUNTER_MAX - 1
    send(model, 8, 0, length=100)
    send(model, 8, 5)
    assert counter(model, 8, RX_OCTETS) == COUNTER_MAX
    assert counter(model, 8, LOST_PACKETS) == COUNTER_MAX
    assert model.read(circuit_address(0, 8, WORD_COUNTER + RX_OCTETS)) == (OKAY, COUNTER_MAX)
    assert counter(model, 8, RX_OCTETS) == 0


def test_saturated_counters_hold_and_clear_on_read():
    model = NightjarModel()
    enable(model, 5, expected=40)
    counts = model.slices[0].counters[5]
    counts[RX_PACKETS] = COUNTER_MAX - 2
    counts[RX_OCTETS] = 0xFFFF_FF00
    counts[LOST_PACKETS] = 0x8000_0000
    counts[RESYNCS] = 0x0007_FFFF
    for seq in (40, 45, 46, 47, 1047):
        send(model, 5, seq, length=100)
    assert counter(model, 5, RX_PACKETS) == COUNTER_MAX
    assert counter(model, 5, RX_OCTETS) == COUNTER_MAX
    assert counter(model, 5, LOST_PACKETS) == 0x8000_0004
    assert counter(model, 5, RESYNCS) == 0x0008_0000
    assert model.read(circuit_address(0, 5, WORD_COUNTER + RX_PACKETS)) == (OKAY, COUNTER_MAX)
    assert model.read(circuit_address(0, 5, WORD_COUNTER + RX_PACKETS)) == (OKAY, 0)
    assert model.read(circuit_address(0, 5, WORD_COUNTER + RX_OCTETS)) == (OKAY, COUNTER_MAX)
    assert model.read(circuit_address(0, 5, WORD_COUNTER + LOST_PACKETS)) == (OKAY, 0x8000_0004)
    assert model.read(circuit_address(0, 5, WORD_COUNTER + RESYNCS)) == (OKAY, 0x0008_0000)
    send(model, 5, 1048, length=100)
    assert model.read(circuit_address(0, 5, WORD_COUNTER + RX_PACKETS)) == (OKAY, 1)
    assert model.read(circuit_address(0, 5, WORD_COUNTER + RX_OCTETS)) == (OKAY, 100)


@pytest.mark.parametrize("index", range(6))
def test_every_counter_stays_saturated(index):
    model = NightjarModel()
    enable(model, 9, expected=1000)
    model.slices[0].counters[9][index] = COUNTER_MAX
    # one descriptor of each verdict, so that every counter sees an increment
    for seq, malformed in ((1000, False), (1010, False), (900, False), (1011, True), (30000, False)):
        send(model, 9, seq, length=64, malformed=malformed)
    assert counter(model, 9, index) == COUNTER_MAX
    assert model.read(circuit_address(0, 9, WORD_COUNTER + index)) == (OKAY, COUNTER_MAX)
    assert counter(model, 9, index) == 0
    send(model, 9, 1, malformed=True)
    send(model, 9, 30001, length=64)
    expected_after = [1, 64, 0, 0, 1, 0]
    assert model.read(circuit_address(0, 9, WORD_COUNTER + index)) == (OKAY, expected_after[index])


def test_clear_on_read_loses_no_increment():
    model = NightjarModel()
    enable(model, 8)
    generator = random.Random(7)
    totals = [0, 0, 0]
    read_back = [0, 0, 0]
    watched = (RX_PACKETS, RX_OCTETS, LOST_PACKETS)
    seq = 0
    for _ in range(500):
        if generator.random() < 0.3:
            index = generator.randrange(3)
            response, value = model.read(circuit_address(0, 8, WORD_COUNTER + watched[index]))
            assert response == OKAY
            read_back[index] += value
        else:
            gap = generator.choice((0, 0, 0, 1, 3))
            length = generator.randrange(1, 1500)
            seq = (seq + gap) % 65536
            send(model, 8, seq, length=length)
            seq = (seq + 1) % 65536
            totals[0] += 1
            totals[1] += length
            totals[2] += gap
        for index in range(3):
            assert read_back[index] + counter(model, 8, watched[index]) == totals[index]


# Events and summary words

def test_event_word():
    model = NightjarModel()
    model.framer_update(0x600 | 33, STATUS_AIS)
    enable(model, 33, slice_index=3)
    send(model, 33, 0, slice_index=3, l=True, m=0b10)
    first, second = pop_events(model)
    assert first == 1 << 31 | 1 << 22 | STATUS_AIS << 16 | 3 << 9 | 33
    assert second == 1 << 31 | 1 << 21 | STATUS_AIS << 16 | 1 << 15 | 1 << 13 | 3 << 9 | 33
    assert model.read(REG_EVENT) == (OKAY, 0)


def test_unchanged_status_raises_no_event():
    model = NightjarModel()
    model.framer_update(12, STATUS_LOS)
    model.framer_update(12, STATUS_LOS)
    enable(model, 12)
    send(model, 12, 0)
    send(model, 12, 1)
    assert len(pop_events(model)) == 1


def test_full_fifo_sets_changed_bit_and_set_wins_over_clear():
    model = NightjarModel(auto_collect=False)
    for circuit in range(32, 41):
        model.framer_update(circuit, STATUS_LOS)
    assert len(model.slices[0].events) == 8
    assert model.slices[0].changed == 1 << 40
    assert model.irq_status() & IRQ_OVERFLOW

    model.framer_update(41, STATUS_LOS)
    assert model.read_summary(0, 1, arriving=(42,)) == 1 << 8 | 1 << 9
    assert model.irq_status() & IRQ_OVERFLOW
    assert model.read(slice_register_address(0, REG_SUMMARY + 4)) == (OKAY, 1 << 10)
    assert not model.irq_status() & IRQ_OVERFLOW


def test_collector_is_round_robin():
    model = NightjarModel(auto_collect=False)
    for circuit in range(3):
        model.framer_update(circuit, STATUS_LOS)
        model.framer_update(0x400 | circuit, STATUS_LOS)
    model.collect()
    order = [(word >> 9 & 7, word & 0x1FF) for word in pop_events(model)]
    assert order == [(0, 0), (2, 0), (0, 1), (2, 1), (0, 2), (2, 2)]


def test_alarm_drops_wrap():
    model = NightjarModel()
    for _ in range(65537):
        model.alarm_crossing_drop()
    assert model.read(REG_ALARM_DROPS) == (OKAY, 1)


def test_irq_enable_keeps_its_field():
    model = NightjarModel()
    assert model.write(REG_IRQ_ENABLE, 0xFFFFFFFF) == OKAY
    assert model.read(REG_IRQ_ENABLE) == (OKAY, 7)


def test_irq_follows_enable():
    model = NightjarModel()
    model.framer_update(1, STATUS_LOS)
    assert not model.irq
    assert model.write(REG_IRQ_ENABLE, IRQ_EVENT) == OKAY
    assert model.irq
    pop_events(model)
    assert not model.irq

    model.alarm_crossing_drop()
    assert model.write(REG_IRQ_ENABLE, IRQ_ALARM_DROP) == OKAY
    assert model.irq and model.read(REG_ALARM_DROPS) == (OKAY, 1)
    assert model.write(REG_IRQ_STATUS, IRQ_EVENT | IRQ_OVERFLOW) == OKAY
    assert model.irq
    assert model.write(REG_IRQ_STATUS, IRQ_ALARM_DROP) == OKAY
    assert not model.irq


def test_slice_status_clear_on_read():
    model = NightjarModel()
    model.alarm_hold_drop(2)
    address = slice_register_address(2, REG_SLICE_STATUS)
    assert model.read(address) == (OKAY, 1)
    assert model.read(address) == (OKAY, 0)


def test_held_crossing_counts_its_drops():
    model = NightjarModel()
    model.framer_update(7, STATUS_LOS)
    model.hold_crossing()
    for status in (STATUS_AIS, STATUS_RDI, STATUS_LOF, STATUS_AIS, STATUS_LOS):
        model.framer_update(7, status)
    assert model.read(REG_ALARM_DROPS) == (OKAY, 3)
    assert model.read(REG_IRQ_STATUS)[1] & IRQ_ALARM_DROP
    assert model.read(circuit_address(0, 7, WORD_TX))[1] >> 16 == STATUS_LOS

    # The two that waited are applied in order, and the next scan repairs
    # the status that the drops lost.
    model.release_crossing()
    assert model.read(circuit_address(0, 7, WORD_TX))[1] >> 16 == STATUS_RDI
    model.framer_update(7, STATUS_LOS)
    assert model.read(circuit_address(0, 7, WORD_TX))[1] >> 16 == STATUS_LOS
    assert model.read(REG_ALARM_DROPS) == (OKAY, 3)


def test_crossing_not_held_drops_nothing():
    model = NightjarModel()
    for circuit in range(64):
        model.framer_update(circuit, STATUS_AIS)
    assert model.read(REG_ALARM_DROPS) == (OKAY, 0)
    assert model.read(circuit_address(0, 63, WORD_TX))[1] >> 16 == STATUS_AIS


# Resets and core_ready

def test_core_ready_after_initialization():
    model = NightjarModel()
    model.reset_core(initialize=False)
    assert model.read(REG_STATUS) == (OKAY, 0) and not model.packet_ready
    model.end_initialization()
    assert model.read(REG_STATUS) == (OKAY, 1) and model.packet_ready


def test_host_reset_during_initialization_waits_for_the_reload():
    model = NightjarModel()
    set_profile(model, 0, 2, 2)
    model.reset_core(initialize=False)
    model.begin_host_reset()
    model.end_initialization()
    assert not model.packet_ready
    assert model.read(REG_STATUS) == (OKAY, 0)

    # The slices start on the reset values, so a gap of 3 stays out of LOPS.
    model.end_host_reset()
    assert model.packet_ready and model.read(REG_STATUS) == (OKAY, 1)
    enable(model, 4, expected=10)
    send(model, 4, 10)
    send(model, 4, 14)
    assert not rx(model, 4).lops


def test_host_reset_keeps_a_running_core():
    model = NightjarModel()
    set_profile(model, 0, 2, 2)
    enable(model, 4, expected=10)
    model.begin_host_reset()
    assert model.packet_ready
    assert model.read(REG_STATUS) == (OKAY, 0)

    # Until the reload the core goes on with the profile it holds.
    send(model, 4, 10)
    send(model, 4, 14)
    assert rx(model, 4).lops
    model.end_host_reset()
    assert model.read(REG_STATUS) == (OKAY, 1)
    assert (model.profiles[0].entry, model.profiles[0].exit) == (8, 8)


# Host register map

def fingerprint(model):
    return (
        [(p.entry, p.exit) for p in model.host_profiles],
        [(p.entry, p.exit) for p in model.profiles],
        list(model.host_aging),
        model.irq_enable,
        model.slices[0].rx[3].pack(),
        model.slices[0].tx[3].pack(),
        list(model.slices[0].counters[3]),
        len(model.top_events),
    )


def test_reset_values_and_id():
    model = NightjarModel()
    assert model.read(REG_ID) == (OKAY, 0x4E4A4F41)
    assert model.read(REG_STATUS) == (OKAY, 1)
    assert model.read(REG_PROFILE + 4 * 7) == (OKAY, 8 | 8 << 8)
    assert model.read(REG_AGING) == (OKAY, 0)
    assert model.read(REG_IRQ_ENABLE) == (OKAY, 0)


@pytest.mark.parametrize(
    "address, data, strobe",
    [
        (REG_PROFILE, 0 | 8 << 8, 0xF),
        (REG_PROFILE, 128 | 8 << 8, 0xF),
        (REG_PROFILE + 4, 8 | 0 << 8, 0xF),
        (REG_PROFILE + 4, 8 | 200 << 8, 0xF),
        (REG_AGING, 1, 0xF),
        (REG_AGING + 28, AGING_MIN - 1, 0xF),
        (REG_IRQ_ENABLE, 7, 0x7),
        (REG_IRQ_ENABLE, 7, 0x0),
        (REG_ID, 0, 0xF),
        (REG_STATUS, 0, 0xF),
        (REG_EVENT, 0, 0xF),
        (REG_ALARM_DROPS, 0, 0xF),
        (0x00018, 1, 0xF),
        (0x00080, 1, 0xF),
        (0x10000, 1, 0xF),
        (circuit_address(0, 3, WORD_COUNTER + RX_PACKETS), 5, 0xF),
        (circuit_address(0, 3, 2), 5, 0xF),
        (circuit_address(0, 3, 15), 5, 0xF),
        (circuit_address(0, 3, WORD_RX), 1 << 16, 0x3),
        (slice_register_address(0, REG_SUMMARY), 1, 0xF),
        (slice_register_address(0, REG_SLICE_STATUS), 1, 0xF),
    ],
)
def test_refused_write_changes_nothing(address, data, strobe):
    model = NightjarModel()
    enable(model, 3, expected=9)
    send(model, 3, 9)
    model.framer_update(3, STATUS_LOS)
    before = fingerprint(model)
    assert model.write(address, data, strobe) == SLVERR
    assert fingerprint(model) == before


@pytest.mark.parametrize(
    "address",
    [
        0x00018,
        0x0003C,
        0x00080,
        0x7FFFC,
        circuit_address(0, 3, 2),
        circuit_address(0, 3, 7),
        circuit_address(0, 3, WORD_COUNTER + 6),
        slice_register_address(0, 0x0044),
        slice_register_address(0, 0x7FFC),
    ],
)
def test_unmapped_read(address):
    assert NightjarModel().read(address) == (SLVERR, 0)


def test_accepted_limits():
    model = NightjarModel()
    assert model.write(REG_PROFILE, 1 | 127 << 8) == OKAY
    assert model.write(REG_AGING, AGING_MIN) == OKAY
    assert model.write(REG_AGING + 4, (1 << 24) - 1) == OKAY
    assert model.write(REG_AGING + 4, 0) == OKAY
    assert model.read(REG_PROFILE) == (OKAY, 1 | 127 << 8)
    assert model.read(REG_AGING) == (OKAY, AGING_MIN)
