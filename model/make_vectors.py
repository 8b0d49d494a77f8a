#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py : bench traffic and expected figures from the model
# ----------------------------------------------------------------------------
"""Writes tb/vectors/weywot_xbar_vectors.svh.

Usage: model/make_vectors.py [--depth N] [--output FILE] [--report]
The depth defaults to the EGRESS_DEPTH default of the top, rtl/weywot_xbar.sv.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from xbar_model import (  # noqa: E402
    ACTION_ALIGN_AGREE, ACTION_ALIGN_SHIFT, ACTION_AXI_RESET, ACTION_CORE_RESET,
    ACTION_MID_WRITES, ACTION_RX_PEER_DOWN, ACTION_TX_PEER_DOWN,
    ADDRESS_CALENDAR, ADDRESS_CONTROL, ADDRESS_DOWN_TIMEOUT, ADDRESS_QUEUE_CAPS,
    ADDRESS_STALL_TIMEOUT, ADDRESS_STREAM, ADDRESS_ZONE_MASK,
    FAULT_CUT, FAULT_DOWN, FAULT_OVERRUN, FAULT_PAUSE, FAULT_STALL, FAULT_STRAY,
    MEASURE_BROADCAST, MEASURE_FLOOD, MEASURE_INTERVAL, MEASURE_LATENCY,
    PORTS, RESERVED_LATENCY_LIMIT, SLOT_CYCLES, SLOTS, WORDS_PER_CELL,
    Model, Packet, Phase, caps_word, cell_interval, entry_word, reserved_latency_bound,
)

UNLIMITED = None
ALL_OUTPUTS = 0xFF

# Packet flags carried to the bench
FLAG_DROPPABLE = 1
FLAG_CAP_CUT = 2
FLAG_BEFORE_NEXT = 4
FLAG_DOWN_FLUSH = 8
FLAG_WHOLE_ALLOWED = 16
FLAG_DEADLINE = 32

# The tx neighbour holds its up level low for fault_length cycles, from
# fault_word cycles after the packet's first word was on its tx pins
FAULT_RECEIVER_DOWN = 7

# Three multicast packets of up to 3 cells that share outputs pairwise: the
# 12-cycle pipeline of the latency budget, then all 9 cells at the rate of one
# per 12 clk_div4 cycles that three multicast flows reach through the token
MULTICAST_DEADLINE = RESERVED_LATENCY_LIMIT + 9 * 12

# A multicast head for outputs 1 and 2 beside reserved streams on both, and
# single cells of input 3 for output 1. Each output carries a cell in every
# second slot and its stream takes one in every fourth, so it has one free
# slot in every 4. The multicast cell may wait up to 4 slots for one in which
# both outputs are free, and each of the round's cells then takes one free
# slot of output 1. The 12-cycle pipeline of the latency budget and the 7
# words after the first complete the bound.
HOLDER_CELLS = 3
HOLDER_DEADLINE = RESERVED_LATENCY_LIMIT + (HOLDER_CELLS + 1) * 4 * SLOT_CYCLES + WORDS_PER_CELL - 1

# Worst reserved latency of the last quarter of a stream over that of the
# first quarter, one slot
TREND_SLACK = SLOT_CYCLES


def multicast_flood_deadline(spacing):
    """A reserved 8-word packet beside a best-effort multicast flood, with
    reservations `spacing` slots apart. Reservations are granted ahead of the
    token, so the cell takes the first slot reserved for it at or after the
    slot of the 12-cycle budget, up to spacing - 1 slots later. A one-cell
    packet granted in the slot before, which a refused token holder may claim
    past the hold-off, still owns the output in that match, and the owed
    reservation is served one slot later. The 7 words after the first
    complete the bound."""
    return RESERVED_LATENCY_LIMIT + spacing * SLOT_CYCLES + WORDS_PER_CELL - 1


# A best-effort cell for output 0 beside one other best-effort input and
# reservations of output 0 for that input in every fourth slot. Round robin
# puts at most one cell of the other input ahead of it, and the reservations,
# which take at most every second cell of the output, at most two more. One
# further grant allows for a match that the output is held in. Each grant
# takes two slots at full rate.
OWED_SERVICE_DEADLINE = RESERVED_LATENCY_LIMIT + 4 * 2 * SLOT_CYCLES + WORDS_PER_CELL - 1

# A single cell for output 0 among eight inputs that keep cells waiting for
# it with the calendar off. Each waiting input is served once before any
# twice, so at most 7 grants come before the cell's own, each two slots apart
# at full rate, and one slot more allows for a match that the output is held
# in once per round.
ROUND_DEADLINE = RESERVED_LATENCY_LIMIT + (PORTS - 1) * 2 * SLOT_CYCLES + SLOT_CYCLES + WORDS_PER_CELL - 1

# STATUS write of 1 to align_mismatch with a disagreeing pulse, sampled 1 to
# ALIGN_CLEAR_OFFSETS clk_core edges after the write was taken
ALIGN_CLEAR_OFFSETS = 6
ACTION_ALIGN_CLEAR = 8


# ----------------------------------------------------------------------------
# Shared routines
# ----------------------------------------------------------------------------
def stream_write(stream, bitmap, reserved=False, strip=False):
    return (ADDRESS_STREAM + 4 * stream, entry_word(bitmap, reserved, strip, spare=stream * 0x1357))


def calendar_write(slot, reservations):
    """reservations: {output: input}."""
    word = 0
    for output, inp in reservations.items():
        word |= (8 | inp) << (4 * output)
    return (ADDRESS_CALENDAR + 4 * slot, word)


def calendar(rule):
    return [calendar_write(slot, rule(slot)) for slot in range(SLOTS)]


def unicast_streams():
    """Stream 8*o + i carries input i to output o, best effort."""
    return [stream_write(8 * o + i, 1 << o) for o in range(PORTS) for i in range(PORTS)]


class TrafficPhase(Phase):
    """delivered: every packet that must leave has left by the phase's end.
    trend: the reserved latency of the phase's measured packets stays flat.
    turns: each input waiting for an output is served once before any twice.
    deadline: clk_div4 cycles from sop to last word out for packets flagged
    FLAG_DEADLINE.
    held: clk_div4 cycles that the sender of such a packet may have waited
    for credits in the phase before its sop, None for no check.
    rate: every output carries its cells of the phase at full rate, 8
    clk_div4 cycles per cell or less after the first two."""

    def __init__(self, *args, delivered=False, trend=False, turns=False, deadline=0, rate=False, held=None,
                 **kwargs):
        super().__init__(*args, **kwargs)
        self.delivered = delivered
        self.trend = trend
        self.turns = turns
        self.deadline = deadline
        self.rate = rate
        self.held = held


class TrafficPacket(Packet):
    def __init__(self, *args, flags=0, close_after=0, **kwargs):
        super().__init__(*args, **kwargs)
        self.flags = flags
        self.close_after = close_after


def packet(inp, stream, words, **kwargs):
    return TrafficPacket(inp, stream, words, **kwargs)


def permutation_rounds(rounds, lengths, first_stream=0, broadcast_every=0, broadcast_stream=0):
    """Input i sends to output (i + r) mod 8 in round r; all inputs stay in step."""
    packets = []
    pending_gap = [0] * PORTS
    for r in range(rounds):
        if broadcast_every and r % broadcast_every == broadcast_every - 1:
            packets.append(packet(0, broadcast_stream, WORDS_PER_CELL, empty=r % 8, gap=pending_gap[0]))
            pending_gap[0] = 0
            for i in range(1, PORTS):
                pending_gap[i] += WORDS_PER_CELL
            continue
        cells = lengths[r % len(lengths)]
        for i in range(PORTS):
            output = (i + r) % PORTS
            packets.append(packet(i, first_stream + 8 * output + i, WORDS_PER_CELL * cells,
                                  empty=(r + i) % 8, gap=pending_gap[i]))
            pending_gap[i] = 0
    return packets


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def test_workload():
    return [
        Phase("setup", writes=unicast_streams(), quiet=16),
        Phase("sustained", packets=permutation_rounds(32, [1, 2, 3, 2, 1, 4]), measure=MEASURE_INTERVAL),
    ]


def test_latency():
    setup = []
    for i in range(PORTS):
        output = (i + 3) % PORTS
        setup.append(stream_write(0x40 + i, 1 << output, reserved=True))
        setup.append(stream_write(0x50 + i, 1 << output, reserved=True, strip=True))
    setup += calendar(lambda s: {o: (o - 3) % PORTS for o in range(PORTS) if (s + o) % 2 == 0})
    setup.append((ADDRESS_CONTROL, 1))
    lengths = [8, 16, 3, 1, 9, 24, 8, 12, 17, 2, 8, 10]
    probes = []
    for i in range(PORTS):
        for k, words in enumerate(lengths):
            strip = k % 3 == 1
            probes.append(packet(i, (0x50 if strip else 0x40) + i, words + (1 if strip else 0),
                                 empty=(k + i) % 4, gap=20 + (3 * k + i) % 9, measure=True))
        # Stripped packets of 5 to 9 words, header included, end in or just
        # after the first link cell
        for k, words in enumerate((5, 6, 7, 8, 9, 4)):
            probes.append(packet(i, 0x50 + i, words, empty=(k + i) % 4, gap=20 + (5 * k + i) % 11, measure=True))

    # Reserved multicast with header strip. Every slot reserves outputs 1 and
    # 2 for input 0 and outputs 5 and 6 for input 4.
    multicast_setup = [
        stream_write(0x58, (1 << 1) | (1 << 2), reserved=True, strip=True),
        stream_write(0x59, (1 << 5) | (1 << 6), reserved=True, strip=True),
    ]
    multicast_setup += calendar(lambda s: {1: 0, 2: 0, 5: 4, 6: 4})
    multicast = []
    for k, words in enumerate((9, 5, 17, 8, 2, 12, 25, 7, 16, 6)):
        multicast.append(packet(0, 0x58, words, empty=k % 4, gap=20 + (3 * k) % 7, measure=True))
        multicast.append(packet(4, 0x59, words + 1, empty=(k + 1) % 4, gap=21 + (5 * k) % 9, measure=True))

    flood_setup = [
        stream_write(0x60, 1 << 3, reserved=True),
        stream_write(0x61, 1 << 3),
        stream_write(0x62, 1 << 3),
        stream_write(0x63, 1 << 3),
    ]
    flood_setup += calendar(lambda s: {3: 2} if s % 4 == 0 else {})
    flood = []
    for k in range(48):
        if k % 3 == 0:
            flood.append(packet(2, 0x60, 8, empty=k % 8, measure=True))
        else:
            flood.append(packet(2, 0x61, 8, flags=FLAG_DROPPABLE))
        flood.append(packet(0, 0x62, 8, flags=FLAG_DROPPABLE))
        flood.append(packet(1, 0x63, 8, flags=FLAG_DROPPABLE))
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("probes", packets=probes, measure=MEASURE_LATENCY),
        Phase("stripped multicast probes", writes=multicast_setup, packets=multicast, measure=MEASURE_LATENCY),
        Phase("every input at once", writes=together_setup(), packets=together_probes(), measure=MEASURE_LATENCY),
        Phase("flood", writes=flood_setup, packets=flood, measure=MEASURE_FLOOD, expect=False, quiet=96),
        TrafficPhase("4-cell reserved packets alone on their output beside packets of 1 to 4 cells",
                     writes=lone_stream_setup(), packets=lone_stream_traffic(), trend=True,
                     deadline=LONE_STREAM_DEADLINE, expect=False, quiet=96),
    ]


# Five best-effort cells ahead at 8 cycles each, the latency budget, one slot
# and the 31 words after the first
LONE_STREAM_DEADLINE = RESERVED_LATENCY_LIMIT + 5 * WORDS_PER_CELL + SLOT_CYCLES + 4 * WORDS_PER_CELL - 1


def lone_stream_setup():
    """Output 3 is reserved for input 2 in every fourth slot and for no other
    input. Inputs 0, 1, 2 and 4 have their caps open."""
    setup = [stream_write(0x78, 1 << 3, reserved=True)]
    setup += [stream_write(0x79 + k, 1 << 3) for k in range(3)]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(63, 63, 63, minimum=0)) for p in (0, 1, 2, 4)]
    return setup + calendar(lambda s: {3: 2} if s % 4 == 0 else {})


def lone_stream_traffic(reserved=160, best_effort=60, load_start=1200):
    """Input 2 sends one 32-word reserved packet every 64 cycles, one cell for
    each reservation, and its packets continue outside its own entries.
    From `load_start` cycles on, inputs 0, 1 and 4 keep best-effort packets
    of 1 to 4 cells waiting for output 3, and their senders wait for credits
    rather than lose a packet. The stream must
    not fall behind, and each of its packets must leave within
    LONE_STREAM_DEADLINE cycles of its sop.

    The head of a packet waits for five best-effort cells at most. One may
    hold the output when the head is first requested, and one packet of four
    cells may start after it, in the first or second slot after an entry of
    input 2. No other packet starts in the slot before the entry, and an
    entry that finds the output held is owed and served before any new
    packet. At full rate each of those cells takes the output for 8 cycles,
    which with the 12-cycle latency budget puts the first word out within
    52 cycles of the sop and the last word 31 cycles later. The cell that
    holds the output may instead be the last cell of the stream's previous
    packet, whose other cells have been granted by then, so a packet waits
    for no more of the packet before it. The grants fall on slot boundaries,
    which the latency budget, measured on an idle output, does not line up
    with, so the bound allows one slot more."""
    packets = [packet(2, 0x78, 32, empty=k % 8, gap=32 if k else 0, measure=True, flags=FLAG_DEADLINE)
               for k in range(reserved)]
    for k, inp in enumerate((0, 1, 4)):
        packets += [packet(inp, 0x79 + k, 8 * (1 + (n + k) % 4) - n % 3, empty=(n + k) % 8,
                           gap=load_start if n == 0 else 0) for n in range(best_effort)]
    return packets


def together_setup():
    """Input i reaches its own output on a reserved stream, and every output
    is reserved for its input in every second slot."""
    setup = [stream_write(0x68 + i, 1 << i, reserved=True) for i in range(PORTS)]
    return setup + calendar(lambda s: {o: o for o in range(PORTS) if (s + o) % 2 == 0})


def together_probes(rounds=48):
    """All eight senders put the sop of an unstripped reserved packet on their
    rx pins in the same cycle, so eight lookups reach the stream table at
    once. The packets of a round have one length, and the periods of the
    rounds turn the sop through every slot phase."""
    lengths = (8, 1, 16, 4, 24, 2, 9, 5, 12, 3, 17, 6, 7, 20, 10, 11)
    packets = []
    for k in range(rounds):
        words = lengths[k % len(lengths)]
        gap = 20 + (5 * k) % 7
        packets += [packet(i, 0x68 + i, words, empty=(k + i) % 8, gap=gap, measure=True) for i in range(PORTS)]
    return packets


def test_reserved_odd():
    setup = [stream_write(0x70, 1 << 3, reserved=True)]
    setup += [stream_write(0x71 + k, 1 << 3) for k in range(4)]
    setup += calendar(lambda s: {3: 2} if s % 2 == 1 else {})
    setup.append((ADDRESS_CONTROL, 1))
    traffic = []
    for k in range(40):
        traffic.append(packet(2, 0x70, 8, empty=k % 8, gap=4, measure=True))
    for k, inp in enumerate((0, 1, 4, 5)):
        traffic += [packet(inp, 0x71 + k, 8, flags=FLAG_DROPPABLE) for _ in range(60)]
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("odd slots", packets=traffic, measure=MEASURE_FLOOD, expect=False, quiet=96),
        TrafficPhase("every fourth slot beside packets of 1 to 4 cells", writes=trend_setup(), packets=trend_traffic(),
                     trend=True, expect=False, quiet=96),
        TrafficPhase("input 6 on output 0 every fourth slot beside packets of 1 to 4 cells",
                     writes=trend_setup(0, 6, (1, 2, 3), 0xA8), packets=trend_traffic(0, 6, (1, 2, 3), 0xA8),
                     trend=True, expect=False, quiet=96),
        TrafficPhase("inputs 5 and 6 every eighth slot beside packets of 1 to 4 cells", writes=shared_setup(),
                     packets=shared_traffic(), deadline=SHARED_DEADLINE, expect=False, quiet=96),
        TrafficPhase("inputs 0 and 2 every eighth slot, input 0 four cells a reservation", writes=longer_setup(),
                     packets=longer_traffic(), trend=True, deadline=LONGER_DEADLINE, expect=False, quiet=96),
        Phase("input 0 every fourth slot, input 2 every eighth", writes=paused_setup(), quiet=16),
    ] + [TrafficPhase(f"input 0 pausing {pause} cycles in packets of {words} words, start {offset}",
                      packets=paused_traffic(words, pause, offset), delivered=True, deadline=PAUSED_DEADLINE,
                      expect=False, quiet=64)
         for words, pause in ((24, 16), (16, 24)) for offset in range(16)] + long_pause_phases()


def trend_setup(output=3, reserved_input=2, loaders=(0, 1, 4), first=0x78):
    setup = [stream_write(first, 1 << output, reserved=True)]
    setup += [stream_write(first + 1 + k, 1 << output) for k in range(len(loaders))]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(best_effort=32, minimum=0)) for p in loaders]
    return setup + calendar(lambda s: {output: reserved_input} if s % 4 == 0 else {})


def trend_traffic(output=3, reserved_input=2, loaders=(0, 1, 4), first=0x78, reserved=160, best_effort=36):
    """Output 3 is reserved for input 2 in every fourth slot, and input 2
    sends one 8-word reserved packet every 16 cycles, one cell for each
    reservation. Inputs 0, 1 and 4 keep best-effort packets of 1 to 4 cells
    waiting for output 3 from before the first reserved packet to after the
    last. Their caps are open, so their senders wait for credits and no
    packet is lost. The owed counts are kept for each input and output, so
    the same load also runs from input 6 to output 0."""
    packets = [packet(reserved_input, first, 8, empty=k % 8, gap=300 if k == 0 else 8, measure=True)
               for k in range(reserved)]
    for k, inp in enumerate(loaders):
        packets += [packet(inp, first + 1 + k, 8 * (1 + (n + k) % 4) - n % 3, empty=(n + k) % 8) for n in range(best_effort)]
    return packets


SHARED_DEADLINE = 2 * 32 + 12 + 12


def shared_setup():
    setup = [stream_write(0x80 + k, 1 << 2, reserved=True) for k in range(3)]
    setup += [stream_write(0x88 + k, 1 << 2) for k in range(6)]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(63, 63, 63, minimum=0)) for p in range(PORTS)]
    return setup + calendar(lambda s: {2: 6} if s % 8 == 1 else {2: 5} if s % 8 == 5 else {})


def shared_traffic(reserved=32, best_effort=17, second=2100):
    """Output 2 is reserved for input 6 in slots 1, 9, 17 and 25 and for
    input 5 in slots 5, 13, 21 and 29. Input 6 sends one 8-word packet every
    32 cycles, one for each reservation, and input 5 one every 16 cycles,
    twice its reservations, so it keeps more cells waiting than it is owed.
    Three inputs keep best-effort packets of 1 to 4 cells waiting for output
    2 with open caps. Only the packets of input 6 are measured, and each
    must leave within SHARED_DEADLINE cycles: two best-effort packets of four
    cells and two latencies. The latency of such a stream repeats with the
    pattern of the load, over 32 packets at EGRESS_DEPTH 12, so quarters of
    a round would compare parts of one period rather than show a trend.

    At full load the output carries a cell in every second slot, and whether
    these are the odd or the even slots is set by when the load starts,
    which the bench cannot align to the calendar. The case therefore runs in
    two rounds. Inputs 0, 1 and 2 load the first from the start of the
    phase. Inputs 3, 4 and 7, idle until then, load the second from `second`
    cycles later, an odd number of slots, after the first round has drained.
    Input 6 uses a stream of its own in each round, so the bench checks each
    round's stream alone."""
    packets = []
    end = {5: 0, 6: 0}
    for start, loaders, stream, loader_stream in ((0, (0, 1, 2), 0x80, 0x88), (second, (3, 4, 7), 0x82, 0x8B)):
        first = start + 300
        packets += [packet(6, stream, 8, empty=k % 8, gap=first - end[6] if k == 0 else 24, measure=True,
                           flags=FLAG_DEADLINE)
                    for k in range(reserved)]
        packets += [packet(5, 0x81, 8, empty=(k + 3) % 8, gap=first - end[5] if k == 0 else 8)
                    for k in range(2 * reserved)]
        end = {5: first + 16 * (2 * reserved - 1) + 8, 6: first + 32 * (reserved - 1) + 8}
        for k, inp in enumerate(loaders):
            packets += [packet(inp, loader_stream + k, 8 * (1 + (n + k) % 4), empty=(n + k) % 8,
                               gap=start if n == 0 else 0) for n in range(best_effort)]
    return packets


LONGER_DEADLINE = 2 * 32 + 12 + 12


def longer_setup():
    setup = [stream_write(0x90 + k, 1 << 3, reserved=True) for k in range(2)]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(63, 63, 63, minimum=0)) for p in (0, 2)]
    return setup + calendar(lambda s: {3: 0} if s % 8 == 0 else {3: 2} if s % 8 == 4 else {})


def longer_traffic(reserved=40, longer=150):
    """Output 3 is reserved for input 0 in slots 0 mod 8 and for input 2 in
    slots 4 mod 8. Input 0 sends 4-cell reserved packets back to back, four
    cells for each reservation, so its packets still hold the output at its
    own entries. Input 2 sends one 8-word packet every 32 cycles, one for each
    reservation, and only its packets are measured. Each must leave within
    LONGER_DEADLINE cycles, two of input 0's packets and its own latency,
    since a stream that is late from its first packet shows no trend."""
    packets = [packet(0, 0x90, 32, empty=k % 8) for k in range(longer)]
    packets += [packet(2, 0x91, 8, empty=k % 8, gap=24, measure=True, flags=FLAG_DEADLINE) for k in range(reserved)]
    return packets


PAUSED_DEADLINE = 2 * 40 + 12 + 12


def paused_setup():
    setup = [stream_write(0x98 + k, 1 << 3, reserved=True) for k in range(2)]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(63, 63, 63, minimum=0)) for p in (0, 2)]
    return setup + calendar(lambda s: {3: 0} if s % 4 == 0 else {3: 2} if s % 8 == 2 else {})


def paused_traffic(words, pause, offset, reserved=24, paused=20):
    """Output 3 is reserved for input 0 in every fourth slot and for input 2
    in slots 2 mod 8. Input 0 sends packets that pause after their first
    link cell, one cell for each reservation or fewer, so they hold the
    output across entries in which they send nothing and have their last
    cells in input 0's own slots. Input 2 sends one 8-word packet every 32
    cycles, one for each reservation, and each must leave within
    PAUSED_DEADLINE cycles: two of input 0's packets, each at most three
    cells and its pause, and two latencies. The start of input 0's stream
    moves through 16 cycles, which turns its cells through the slots."""
    packets = [packet(0, 0x98, words, empty=k % 8, gap=offset if k == 0 else 8, fault=FAULT_PAUSE, fault_word=8,
                      fault_length=pause) for k in range(paused)]
    packets += [packet(2, 0x99, 8, empty=k % 8, gap=24, measure=True, flags=FLAG_DEADLINE) for k in range(reserved)]
    return packets


# Output, lower and higher input, first stream, first gaps of both inputs
LONG_PAUSE_PLACEMENTS = (
    (3, 5, 6, 0x9A, 6, 20),
    (1, 0, 7, 0x9C, 2, 30),
    (6, 2, 4, 0x9E, 15, 11),
)
LONG_PAUSE_DEADLINE = 2 * (16 + 56) + 12 + 12
LONG_PAUSE_HELD = 0


def long_pause_phases():
    phases = []
    for output, low, high, stream, low_gap, high_gap in LONG_PAUSE_PLACEMENTS:
        phases.append(Phase(f"output {output} every fourth slot for input {low}, every eighth for input {high}",
                            writes=long_pause_setup(output, low, high, stream), quiet=16))
        phases.append(TrafficPhase(f"input {low} pausing 56 cycles in 16-word packets beside input {high}",
                                   packets=long_pause_traffic(low, high, stream, low_gap, high_gap), delivered=True,
                                   deadline=LONG_PAUSE_DEADLINE, held=LONG_PAUSE_HELD, expect=False, quiet=64))
    return phases


def long_pause_setup(output, low, high, stream):
    setup = [stream_write(stream + k, 1 << output, reserved=True) for k in range(2)]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(63, 63, 63, minimum=0)) for p in (low, high)]
    return setup + calendar(lambda s: {output: low} if s % 4 == 0 else {output: high} if s % 8 == 2 else {})


def long_pause_traffic(low, high, stream, low_gap, high_gap, reserved=176, paused=71):
    """The output is reserved for the lower input in every fourth slot and for
    the higher input in slots 2 mod 8. The lower input sends one 16-word
    packet every 80 cycles that pauses 56 cycles after its first link cell,
    two cells for every five of its reservations, so each packet holds the
    output across entries of the higher input. The higher input sends one
    8-word packet every 32 cycles, one for each reservation, and is served
    once for each of them, owed ones included. An entry of the higher input
    that finds the output held is owed to it and paid before the lower input
    starts another packet, so a cell of the higher input waits for at most
    two of the lower input's packets: the one that holds the output when the
    cell arrives, and one that starts before the next entry of the higher
    input. Each takes 72 cycles, its 16 words and its pause, and with two
    latencies this gives LONG_PAUSE_DEADLINE. Within that bound at most six
    of the higher input's cells are in its input, which holds 32, so its
    sender never waits for a credit and each sop comes at its planned cycle
    (LONG_PAUSE_HELD).

    Where the lower input's packets fall among its entries is set by the
    first gaps, because the bench cannot see the calendar. If the lower input
    were paid its owed entries ahead of the higher input, the higher stream
    would fall behind only from 7 adjacent start cycles of the 16-cycle
    period of those entries. The placements start the lower input in three
    cycles of that period that lie 4, 5 and 7 cycles apart, so at least one
    of them always falls among those 7."""
    packets = [packet(low, stream, 16, empty=k % 8, gap=low_gap if k == 0 else 8, fault=FAULT_PAUSE, fault_word=8,
                      fault_length=56) for k in range(paused)]
    packets += [packet(high, stream + 1, 8, empty=k % 8, gap=high_gap if k == 0 else 24, measure=True,
                       flags=FLAG_DEADLINE) for k in range(reserved)]
    return packets


AFTER_PAUSE_DEADLINE = 2 * 32 + 12 + 12


def kept_charge_phases():
    phases = [
        Phase("output 3 every fourth slot for input 2, every eighth for input 5",
              writes=long_pause_setup(3, 2, 5, 0xAC) + [(ADDRESS_CONTROL, 1)], quiet=16),
        TrafficPhase("input 2 pausing 56 cycles in 16-word packets beside input 5",
                     packets=long_pause_traffic(2, 5, 0xAC, 18, 32, reserved=60, paused=24), delivered=True,
                     deadline=LONG_PAUSE_DEADLINE, held=LONG_PAUSE_HELD, expect=False, quiet=64),
    ]

    # The calendar stays on, because calendar_enable at 0 clears the counts
    # and would hide a charge that outlives the pauses
    phases.append(Phase("idle with the calendar on", quiet=2000))

    phases.append(TrafficPhase("input 2 every fourth slot beside packets of 1 to 4 cells after its pauses",
                               writes=trend_setup(3, 2, (0, 1, 4), 0xA4), packets=after_pause_traffic(),
                               trend=True, deadline=AFTER_PAUSE_DEADLINE, expect=False, quiet=96))
    return phases


def after_pause_traffic():
    """The load of trend_traffic on output 3, with a deadline on each packet
    of input 2. The pauses before charge input 2 for the entries of input 5
    that its packets held. A charge is dropped once input 2 waits for nothing
    and output 3 is owed to no input, at the latest in the idle phase, so
    this stream starts with a count of 0 and gains from its first entry that
    finds the output held.

    Inputs 0, 1 and 4 have no reservations and are never owed, so a packet
    of input 2 waits beyond its latency only for best-effort packets. One may
    hold the output when its head is first requested, and one more may start
    after it and before the next entry of input 2. No packet starts in the
    slot before that entry, and an entry that finds the output held is owed
    and served before any new packet. Each of the two packets has at most 4
    cells, 32 cycles at full rate, and with two latencies this gives
    AFTER_PAUSE_DEADLINE. A count kept below 0 would instead leave these
    entries to the best-effort packets until the gains of input 2 had repaid
    it."""
    packets = trend_traffic(3, 2, (0, 1, 4), 0xA4)
    for p in packets:
        if p.input == 2:
            p.flags |= FLAG_DEADLINE
    return packets


def test_contention():
    setup = [stream_write(0x10 + i, 1 << 5) for i in range(4)]
    setup.append(stream_write(0x20, 1 << 5, reserved=True))
    setup.append(stream_write(0x21, (1 << 5) | (1 << 6)))
    setup += calendar(lambda s: {5: 0} if s % 4 == 1 else {})
    setup.append((ADDRESS_CONTROL, 1))
    traffic = []
    for inp in range(4):
        for k, cells in enumerate((3, 2, 3, 2)):
            stream = 0x10 + inp
            if inp == 0 and k % 2 == 0:
                stream = 0x20
            if inp == 3 and k % 2 == 1:
                stream = 0x21
            traffic.append(packet(inp, stream, cells * WORDS_PER_CELL - k, empty=(inp + k) % 8))

    strip_setup = [stream_write(0x30 + i, 1 << (i - 4), strip=True) for i in range(4, 8)]
    strip_setup.append(stream_write(0x38, (1 << 1) | (1 << 2), strip=True))
    strip_traffic = []
    for i in range(4, 8):
        for k, words in enumerate((1, 2, 8, 9, 10, 16, 17, 24, 25, 33)):
            strip_traffic.append(packet(i, 0x30 + i, words, empty=(k + i) % 8 if words > 2 else 2, gap=k % 3))
    for k, words in enumerate((9, 17, 2, 26)):
        strip_traffic.append(packet(4, 0x38, words, empty=k))

    # Every input strips for its neighbour output. A packet of 8k + 1 words
    # ends on a link cell whose only word goes to the cell ahead, and the
    # packet after it must still leave whole.
    neighbour_setup = [stream_write(0x28 + i, 1 << ((i + 1) % PORTS), strip=True) for i in range(PORTS)]
    neighbour_traffic = []
    for i in range(PORTS):
        for k, words in enumerate((9, 3, 17, 8, 25, 1, 33, 10)):
            neighbour_traffic.append(packet(i, 0x28 + i, words, empty=(k + i) % 8 if words > 2 else 1, gap=k % 2))

    # A sender that holds a credit and drops valid between link cells breaks
    # the link rule. With the strip shift the last word of a stored cell is
    # the first word of the next link cell, which may then be read unwritten.
    paused = []
    for i in range(4, 8):
        for k, words in enumerate((9, 17, 25)):
            paused.append(packet(i, 0x30 + i, words, empty=k, gap=4,
                                 fault=FAULT_PAUSE, fault_word=8 * (k % 2 + 1), fault_length=2 + i))
    # The same break in a stripped multicast packet ends it on both outputs
    paused += [packet(4, 0x38, words, empty=k, gap=6, fault=FAULT_PAUSE, fault_word=8, fault_length=3)
               for k, words in enumerate((9, 17))]
    paused.append(packet(4, 0x38, 12, empty=5, gap=6))

    # A bound sender abandons a stripped packet with a sop right after its
    # first link cell. Input 1 keeps output 3 busy, so the head cell is at
    # times granted in the slot after the sop, when the sop's cell is the
    # pending head and the cut still waits for the next slot. That cell must
    # not lend its word to the abandoned packet.
    abandoned_setup = [
        stream_write(0x3A, 1 << 3, strip=True),
        stream_write(0x3B, 1 << 3, strip=True),
        stream_write(0x3C, 1 << 3),
    ]
    abandoned = []
    for k in range(40):
        abandoned.append(packet(0, 0x3A, 24, gap=10 + k % 13, fault=FAULT_CUT, fault_word=8, flags=FLAG_DROPPABLE))
        abandoned.append(packet(0, 0x3B, 16, empty=k % 8))
    abandoned += [packet(1, 0x3C, 8, gap=14 + k % 7) for k in range(60)]
    phases = [
        Phase("setup", writes=setup, quiet=16),
        Phase("one output", packets=traffic),
        Phase("header strip", writes=strip_setup, packets=strip_traffic),
        Phase("header strip to the neighbour output", writes=neighbour_setup, packets=neighbour_traffic),
        lone_word_phase(),
        Phase("header strip, pause between link cells with a credit", packets=paused, expect=False),
        Phase("header strip, sop after a link cell while bound", writes=abandoned_setup, packets=abandoned,
              quiet=120, expect=False),
    ]
    return phases + turn_phases() + [skipped_turn_phase(), busy_pointer_phase()] + kept_charge_phases()


def timed_packets(plan):
    """plan: (start, input, stream, words, empty) with start in clk_div4
    cycles from the phase start. A sender's gaps are set so that each packet
    starts at its cycle, since a packet of w words keeps the link for w
    cycles and the next one starts gap + 1 cycles after its last word."""
    packets = []
    free_from = [0] * PORTS
    for start, inp, stream, words, empty in sorted(plan):
        gap = start - free_from[inp]
        if gap < 0:
            raise ValueError(f"input {inp} busy at cycle {start}")
        packets.append(packet(inp, stream, words, empty=empty, gap=gap))
        free_from[inp] = start + words
    return packets


def lone_word_phase(period=100, pause=40):
    """Each input in turn strips a packet of 8k + 1 words for its neighbour
    output while the input four ports on holds that output with a 4-cell
    packet. The head waits, so the packet's last link cell, whose only word
    goes to the cell ahead, is queued behind it and freed after it with
    nothing behind. After a pause the input sends another packet of the
    same stream into the empty queue, which must leave whole."""
    writes = [stream_write(0x40 + r, 1 << ((r + 1) % PORTS)) for r in range(PORTS)]
    plan = []
    for r in range(PORTS):
        start = period * r
        words = 9 if r % 2 == 0 else 17
        plan.append((start, (r + 4) % PORTS, 0x40 + r, 32, r % 8))
        plan.append((start + 8, r, 0x28 + r, words, (r + 3) % 8))
        plan.append((start + 8 + words + pause, r, 0x28 + r, 3, (r + 5) % 8))
    return TrafficPhase("header strip, one-word link cell behind its head, then a pause", writes=writes,
                        packets=timed_packets(plan), delivered=True)


def skipped_turn_phase(waiting=12, long_words=600):
    """Calendar off. Input 0 sends an 8-word packet to output 1, then one
    cell to output 0, then a long packet to output 1, whose continuation
    cells an earlier stage grants in the matches in which output 0 is
    granted. Inputs 1 to 7 keep single cells waiting for output 0. Input 0's
    cell must leave within ROUND_DEADLINE of its sop, in its turn, and not
    after the long packet."""
    writes = [stream_write(0x68 + i, 1 << 0) for i in range(PORTS)]
    writes.append(stream_write(0x70, 1 << 1))
    packets = [
        packet(0, 0x70, 8),
        packet(0, 0x68, 8, empty=3, flags=FLAG_DEADLINE),
        packet(0, 0x70, long_words, empty=5),
    ]
    packets += [packet(i, 0x68 + i, 8, empty=(k + i) % 8) for k in range(waiting) for i in range(1, PORTS)]
    return TrafficPhase("round robin beside a continuation in the same matches", writes=writes, packets=packets,
                        delivered=True, turns=True, deadline=ROUND_DEADLINE, expect=False)


def busy_pointer_phase(cells=18, long_words=112):
    """Calendar off. Inputs 0, 3 and 6 queue single cells for output 3, so
    its pointer stops at inputs 1, 4 and 7 in turn, one of each parity. Those
    inputs then send a cell and a long packet to other outputs, twice, the
    second time an odd number of slots later than the first, so that their
    continuation cells are granted in the matches in which output 3 is
    granted in one of the two rounds. They request no cell for output 3, so
    no match may leave it idle, and every output must carry its cells at
    full rate."""
    writes = [stream_write(0x48 + k, 1 << 3) for k in range(3)]
    writes += [stream_write(0x4B + k, 1 << output) for k, output in enumerate((5, 0, 2, 1, 4, 6))]
    first = WORDS_PER_CELL * cells
    second = first + WORDS_PER_CELL + long_words + 4
    plan = []
    for k, (waiting, busy) in enumerate(((0, 1), (3, 4), (6, 7))):
        plan += [(WORDS_PER_CELL * n, waiting, 0x48 + k, WORDS_PER_CELL, (n + k) % 8) for n in range(cells)]
        for round_start, stream in ((first, 0x4B + k), (second, 0x4E + k)):
            plan.append((round_start, busy, stream, WORDS_PER_CELL, k))
            plan.append((round_start + WORDS_PER_CELL, busy, stream, long_words, k + 1))
    return TrafficPhase("output 3 at full rate while its pointer stops at busy inputs", writes=writes,
                        packets=timed_packets(plan), delivered=True, turns=True, rate=True)


def turn_phases(rounds=12):
    """With the calendar off and caps open, k inputs keep single-cell packets
    waiting for one output, a set at a time. While every one of them still
    waits, each must be served once before any is served twice."""
    sets = (((1, 3), 5), ((0, 1, 3, 5, 6, 7), 1), ((0, 2, 4, 5, 7), 6), ((2, 4, 6), 0), ((0, 3, 4, 7), 2))
    phases = []
    for n, (inputs, output) in enumerate(sets):
        writes = [stream_write(0x60 + i, 1 << output) for i in inputs]
        if n == 0:
            writes.append((ADDRESS_CONTROL, 0))
            writes += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(best_effort=32, minimum=0)) for p in range(PORTS)]
        packets = [packet(i, 0x60 + i, 8, empty=(k + i) % 8) for k in range(rounds) for i in inputs]
        phases.append(TrafficPhase(f"round robin of {len(inputs)} inputs for output {output}", writes=writes,
                                   packets=packets, turns=True))
    return phases


def test_multicast():
    # Each input alternates between two streams whose sets differ after its
    # zone mask (5: 0F, 6: DF, 7: BF).
    sources = {
        0: ((0x80, 0x0E), (0x86, 0x71)),
        1: ((0x81, ALL_OUTPUTS), (0x87, 0x2C)),
        2: ((0x82, 0x11), (0x88, 0xC6)),
        3: ((0x8C, 0x5A), (0x8D, 0xA5)),
        4: ((0x8E, 0x81), (0x8F, 0x7E)),
        5: ((0x83, ALL_OUTPUTS), (0x89, 0x36)),
        6: ((0x84, 0x30), (0x8A, 0xE1)),
        7: ((0x85, 0x40), (0x8B, 0x58)),
    }
    setup = [stream_write(stream, bitmap) for pair in sources.values() for stream, bitmap in pair]
    setup += [
        (ADDRESS_ZONE_MASK + 4 * 5, 0x0F),
        (ADDRESS_ZONE_MASK + 4 * 6, 0xDF),
        (ADDRESS_ZONE_MASK + 4 * 7, 0xBF),
    ]
    traffic = []
    for k in range(6):
        for inp, pair in sources.items():
            cells = 1 + (k + inp) % 3
            traffic.append(packet(inp, pair[k % 2][0], cells * WORDS_PER_CELL - (k % 4), empty=(k + inp) % 8, gap=k))

    # Every slot reserves two outputs for each of four inputs. Other inputs
    # spend the credits that the outputs hold, and the reserved cells queue
    # until all outputs get credits at once. Each input's cells must then
    # leave oldest first, whichever of its outputs they are for.
    pairs = {1: (3, 2), 2: (0, 1), 5: (7, 6), 6: (4, 5)}
    fills = {0: (0, 1), 3: (2, 3), 4: (4, 5), 7: (6, 7)}
    pairs_setup = [stream_write(0x90 + o, 1 << o, reserved=True) for o in range(PORTS)]
    pairs_setup += [stream_write(0x98 + o, 1 << o) for o in range(PORTS)]
    pairs_setup += [(ADDRESS_ZONE_MASK + 4 * p, 0xFF) for p in (5, 6, 7)]
    pairs_setup += [(ADDRESS_DOWN_TIMEOUT, 0), (ADDRESS_CONTROL, 1)]
    pairs_setup += calendar(lambda s: {o: inp for inp, outputs in pairs.items() for o in outputs})
    fill = [packet(inp, 0x98 + outputs[k % 2], 8) for inp, outputs in fills.items() for k in range(16)]
    held = []
    for inp, outputs in pairs.items():
        for k in range(10):
            held.append(packet(inp, 0x90 + outputs[k % 2], 8 - k % 3, empty=k % 3, gap=200 if k == 0 else 0,
                               flags=FLAG_BEFORE_NEXT))
        held.append(packet(inp, 0x90 + outputs[0], 16, empty=inp % 8))
        held.append(packet(inp, 0x90 + outputs[1], 16, empty=(inp + 3) % 8))

    broadcast_setup = [(ADDRESS_ZONE_MASK + 4 * p, 0xFF) for p in (5, 6, 7)]
    broadcast_setup += [(ADDRESS_DOWN_TIMEOUT, 128), (ADDRESS_CONTROL, 0)]
    broadcast_setup += [stream_write(0xA0, ALL_OUTPUTS)]
    broadcast_setup += unicast_streams()
    broadcast = permutation_rounds(40, [1], broadcast_every=4, broadcast_stream=0xA0)
    # Outputs 6 and 7 are reserved for input 5 in every slot, and it sends a
    # reserved stream to both while input 1 keeps output 4 busy. The reserved
    # grant must cover exactly the set, so output 4 sees only input 1 cells.
    reserved_set_setup = [stream_write(0xA8, 0xC0, reserved=True), (ADDRESS_CONTROL, 1)]
    reserved_set_setup += calendar(lambda s: {6: 5, 7: 5})
    reserved_set = [packet(5, 0xA8, 8 * (1 + k % 2) - k % 3, empty=k % 8, gap=k % 3) for k in range(12)]
    reserved_set += [packet(1, 8 * 4 + 1, 8 * (1 + k % 3), empty=(k + 2) % 8) for k in range(10)]
    # Inputs 1 and 2 both keep a multicast head for outputs 4 and 5, which
    # take only half of what they send. The token must pass between them, so
    # neither input gets more than two packets in a row on either output.
    shared = [packet(inp, 0x84, 8 - k % 3, empty=k % 3) for k in range(12) for inp in (1, 2)]
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("sets", packets=traffic),
        Phase("calendar pairs held", writes=pairs_setup, budgets=dict.fromkeys(range(PORTS), 0),
              packets=fill + held, quiet=80),
        Phase("calendar pairs released", budgets=dict.fromkeys(range(PORTS), UNLIMITED)),
        Phase("broadcast under load", writes=broadcast_setup, packets=broadcast, measure=MEASURE_BROADCAST),
        Phase("reserved multicast set", writes=reserved_set_setup, packets=reserved_set),
        Phase("token shared by two inputs", writes=[(ADDRESS_CONTROL, 0)], packets=shared),
        TrafficPhase("three multicast heads beside a calendar", writes=heads_setup(), packets=heads_traffic(),
                     delivered=True, deadline=MULTICAST_DEADLINE, expect=False, quiet=MULTICAST_DEADLINE + 40),
        TrafficPhase("calendar off after the three heads", writes=[(ADDRESS_CONTROL, 0)], expect=False),
        TrafficPhase("multicast holder between two reserved streams", writes=holder_setup(),
                     packets=holder_traffic(), delivered=True, trend=True, deadline=HOLDER_DEADLINE,
                     quiet=HOLDER_DEADLINE + 40),
        TrafficPhase("reserved stream every fourth slot beside a multicast flood", writes=flood_setup(4),
                     packets=flood_traffic(), delivered=True, deadline=multicast_flood_deadline(4), expect=False),
        TrafficPhase("reserved stream every second slot beside a multicast flood", writes=flood_setup(2),
                     packets=flood_traffic(), delivered=True, deadline=multicast_flood_deadline(2), expect=False),
    ]


def flood_setup(spacing):
    """Output 0 is reserved for input 1 every `spacing` slots. Input 1 keeps
    the reset caps, so a reserved queue that falls behind drops packets, and
    input 2 has its caps open."""
    setup = [stream_write(0xC0, 1 << 0, reserved=True), stream_write(0xC1, (1 << 0) | (1 << 1))]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * 1, caps_word()),
              (ADDRESS_QUEUE_CAPS + 4 * 2, caps_word(reserved=32, best_effort=32, multicast=32, minimum=0))]
    setup += calendar(lambda s: {0: 1} if s % spacing == 0 else {})
    return setup + [(ADDRESS_CONTROL, 1)]


def flood_traffic(reserved=40, multicast=48):
    """Input 1 sends one 8-word reserved packet every 16 cycles, and input 2
    sends best-effort 8-word multicast packets to outputs 0 and 1 back to
    back. Every reserved packet must leave whole within its deadline."""
    packets = [packet(1, 0xC0, 8, empty=k % 8, gap=24 if k == 0 else 8, flags=FLAG_DEADLINE)
               for k in range(reserved)]
    return packets + [packet(2, 0xC1, 8, empty=k % 8) for k in range(multicast)]


def heads_setup():
    """Inputs 0, 1 and 2 (X, Y and Z) multicast to outputs {4, 5}, {4, 6}
    and {5, 7}. Even slots reserve output 4 for input 1, odd slots output 5
    for input 2, and nothing else is reserved."""
    setup = [stream_write(0xB8, 0x30), stream_write(0xB9, 0x50), stream_write(0xBA, 0xA0), stream_write(0xBB, 0x06)]
    setup += calendar(lambda s: {4: 1} if s % 2 == 0 else {5: 2})
    return setup + [(ADDRESS_CONTROL, 1)]


def heads_traffic(rounds=12, period=201):
    """Each round sends one packet from each of X, Y and Z, in one of six
    orders and 0 to 2 cycles apart, and the period turns the round through
    every slot phase. A multicast packet of input 7 to outputs 1 and 2 ahead
    of each round leaves the token at X. All three must leave within
    MULTICAST_DEADLINE of their sops."""
    orders = ((0, 1, 2), (1, 2, 0), (2, 0, 1), (0, 2, 1), (2, 1, 0), (1, 0, 2))
    lengths = ((24, 9, 17), (1, 24, 8), (16, 2, 24), (12, 20, 5), (24, 24, 24), (3, 11, 7))
    streams = {0: 0xB8, 1: 0xB9, 2: 0xBA}
    free_at = {0: 0, 1: 0, 2: 0, 7: 0}
    packets = []
    for r in range(rounds):
        start = 80 + period * r
        packets.append(packet(7, 0xBB, 8, empty=r % 8, gap=start - 40 - free_at[7]))
        free_at[7] = start - 40 + 8
        for n, inp in enumerate(orders[r % 6]):
            sop = start + (r // 6 + r % 2) * n
            words = lengths[r % 6][n]
            packets.append(packet(inp, streams[inp], words, empty=(r + n) % 8, gap=sop - free_at[inp],
                                  flags=FLAG_DEADLINE))
            free_at[inp] = sop + words
    return packets


def holder_setup():
    """Output 1 is reserved for input 1 in slots 0 mod 4 and output 2 for
    input 2 in slots 2 mod 4. Input 0 multicasts to both outputs and input 3
    sends to output 1, best effort, with every cap open."""
    setup = [stream_write(0xBC, 1 << 1, reserved=True), stream_write(0xBD, 1 << 2, reserved=True)]
    setup += [stream_write(0xBE, (1 << 1) | (1 << 2)), stream_write(0xBF, 1 << 1)]
    setup += [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(reserved=32, best_effort=32, multicast=32, minimum=0))
              for p in range(4)]
    setup += calendar(lambda s: {1: 1} if s % 4 == 0 else {2: 2} if s % 4 == 2 else {})
    return setup + [(ADDRESS_CONTROL, 1)]


def holder_traffic(rounds=16, period=121, lead=64):
    """Inputs 1 and 2 send one 8-word reserved packet every 16 cycles, one
    cell for each reservation, and each keeps one packet queued ahead, so a
    reserved head waits for every reservation. Each round sends one multicast
    packet of input 0 and two single-cell packets of input 3, in either order
    and 0 to 2 cycles apart, and the period turns the multicast sop through
    every cycle of the 16-cycle calendar pattern. The round's packets must
    leave within HOLDER_DEADLINE of their sops, and the streams must not fall
    behind."""
    streams = []
    count = (lead + rounds * period + HOLDER_DEADLINE) // 16
    for k in range(count):
        for inp, stream in ((1, 0xBC), (2, 0xBD)):
            streams.append(packet(inp, stream, 8, empty=(k + inp) % 8, gap=8 if k > 1 else 0, measure=True))
    rounds_traffic = []
    free_at = {0: 0, 3: 0}
    for r in range(rounds):
        start = lead + period * r
        unicast_sop = start + (r % 3 if r % 2 else -(r % 3))
        words = 8 - r % 4
        rounds_traffic.append(packet(0, 0xBE, words, empty=r % 8, gap=start - free_at[0], flags=FLAG_DEADLINE))
        free_at[0] = start + words
        first, second = 1 + (5 * r) % 8, 8 - r % 3
        rounds_traffic.append(packet(3, 0xBF, first, empty=(r + 3) % 8, gap=unicast_sop - free_at[3],
                                     flags=FLAG_DEADLINE))
        rounds_traffic.append(packet(3, 0xBF, second, empty=(r + 5) % 8, flags=FLAG_DEADLINE))
        free_at[3] = unicast_sop + first + second
    return streams + rounds_traffic


def test_credits():
    setup = [
        stream_write(0xB0, 1 << 3),
        stream_write(0xB1, 1 << 5),
        stream_write(0xB2, (1 << 3) | (1 << 5)),
        stream_write(0xB3, 1 << 6),
        stream_write(0xB4, 1 << 3, strip=True),
        (ADDRESS_QUEUE_CAPS + 4 * 0, caps_word(best_effort=32, minimum=0)),
        (ADDRESS_DOWN_TIMEOUT, 0),
    ]
    # The pool runs out inside one of the stripped packets, whose sender then
    # waits for a credit between link cells, as the link rule allows.
    exhaust = [packet(0, 0xB0, 8, empty=k % 8) for k in range(20)]
    exhaust += [packet(0, 0xB4, 25, empty=k % 8) for k in range(6)]
    down_setup = [(ADDRESS_QUEUE_CAPS + 4 * 0, caps_word(best_effort=10)), (ADDRESS_DOWN_TIMEOUT, 128)]
    down = []
    for k in range(24):
        down.append(packet(0, 0xB0, 8, flags=0 if k < 8 else FLAG_DROPPABLE))
        down.append(packet(0, 0xB1, 8))
    multicast = [packet(4, 0xB2, 16, empty=k, gap=2) for k in range(6)]
    recover = [packet(0, 0xB0, 8, gap=40 if k == 0 else 0) for k in range(8)]

    # A multicast head for {3,5} holds output 5 while output 3 has no credit,
    # until output 3 is down; traffic to 5 is kept slow enough to wait.
    waiting = [packet(0, 0xB0, 8) for _ in range(8)]
    waiting += [packet(4, 0xB2, 16, empty=k, gap=200 if k == 0 else 4) for k in range(4)]
    waiting += [packet(0, 0xB1, 8, gap=30) for _ in range(8)]
    # Output 6 must not go down here, or the cut would come from the down
    # output instead of the cap.
    # Every output goes down while one input has cells queued for it. The
    # held credits let the first two packets and two cells of the third
    # through, so both queues are flushed, one of them from the middle of a
    # packet. The fifth packet has not started and is not the last, so its
    # two cells leave the queue one at a time, and it is counted truncated
    # once. Each packet has arrived whole before that, and no cap refuses one.
    flush_setup = [stream_write(0xE0 + o, 1 << o, reserved=True) for o in range(PORTS)]
    flush_setup += [stream_write(0xE8 + o, 1 << o) for o in range(PORTS)]
    flush_setup.append((ADDRESS_DOWN_TIMEOUT, 64))

    def flushed(shift, first):
        packets = []
        for inp in range(PORTS):
            streams = [0xE0 + (inp + shift) % PORTS, 0xE8 + (inp + shift) % PORTS]
            for k, words in enumerate((24, 24 - inp % 2, 24, 16, 16, 8)):
                packets.append(packet(inp, streams[(first + k) % 2], words, empty=(inp + k) % 8,
                                      gap=inp if k == 0 else 0, flags=FLAG_DOWN_FLUSH))
        return packets

    def back(shift):
        return [packet(inp, 0xE8 + (inp + shift) % PORTS, 8 + 8 * (inp % 2), gap=20) for inp in range(PORTS)]

    # Odd best-effort caps without a reserved minimum: each output takes the
    # cells its held credits allow, then exactly its input's cap.
    caps = [5, 7, 9, 11, 13, 3, 6, 10]
    caps_setup = [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(best_effort=caps[p], minimum=0)) for p in range(PORTS)]
    caps_setup.append((ADDRESS_DOWN_TIMEOUT, 0))
    capped = [packet(inp, 0xE8 + inp, 8, empty=k % 8, flags=FLAG_DROPPABLE) for k in range(24) for inp in range(PORTS)]
    caps_restore = [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word()) for p in range(PORTS)]

    cap_cut = [packet(1, 0xB3, 8) for _ in range(7)]
    cap_cut.append(packet(1, 0xB3, 20 * WORDS_PER_CELL, gap=30, close_after=WORDS_PER_CELL, flags=FLAG_CAP_CUT))
    after = [packet(1, 0xB3, 8 * (k + 1), gap=40 if k == 0 else 0) for k in range(2)]
    # Input 2 fills its whole pool with cells for output 0, whose credits are
    # withheld, and waits for credits with two packets for output 5 behind
    # them. Output 5 is held meanwhile by a long packet from input 6, so the
    # first cell of each packet stays queued. Once output 0 is down, the
    # flush frees the pool three cells a slot, the first packet starts on the
    # returned credits, and its gap inside a link cell cuts it while the
    # flush still runs.
    flush_cut_setup = [
        (ADDRESS_QUEUE_CAPS + 4 * 2, caps_word(best_effort=32, minimum=0)),
        (ADDRESS_DOWN_TIMEOUT, 300),
    ]
    flush_cut = [packet(2, 0xE8, 64, empty=k, flags=FLAG_DOWN_FLUSH) for k in range(5)]
    flush_cut += [packet(2, 0xED, 24, fault=FAULT_PAUSE, fault_word=12, fault_length=3, flags=FLAG_DROPPABLE)
                  for _ in range(2)]
    flush_cut.append(packet(2, 0xED, 16, empty=5))
    flush_cut.append(packet(6, 0xED, 640, empty=2))
    flush_cut_restore = [(ADDRESS_QUEUE_CAPS + 4 * 2, caps_word()), (ADDRESS_DOWN_TIMEOUT, 128)]
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("input credits exhausted", budgets={3: 0}, packets=exhaust, quiet=120),
        Phase("output 3 released", budgets={3: UNLIMITED}),
        Phase("output 3 down", writes=down_setup, budgets={3: 0}, packets=down, quiet=200),
        Phase("multicast with output 3 down", packets=multicast),
        Phase("output 3 back", budgets={3: UNLIMITED}, packets=recover),
        Phase("multicast waits for output 3", budgets={3: 0}, packets=waiting, optional=1 << 3, quiet=200),
        Phase("output 3 back again", budgets={3: UNLIMITED}),
        Phase("every output down, reserved packet cut", writes=flush_setup, budgets=dict.fromkeys(range(PORTS), 0),
              packets=flushed(1, 0), quiet=240, expect=False),
        Phase("every output back", budgets=dict.fromkeys(range(PORTS), UNLIMITED), packets=back(1), expect=False),
        Phase("every output down, best-effort packet cut", budgets=dict.fromkeys(range(PORTS), 0),
              packets=flushed(2, 1), quiet=240, expect=False),
        Phase("every output back again", budgets=dict.fromkeys(range(PORTS), UNLIMITED), packets=back(2),
              expect=False),
        Phase("cap cut after first cell", writes=[(ADDRESS_DOWN_TIMEOUT, 0)], budgets={6: 0}, packets=cap_cut,
              quiet=200),
        Phase("closing word", writes=[(ADDRESS_DOWN_TIMEOUT, 128)], budgets={6: UNLIMITED}, packets=after),
        Phase("odd caps held", writes=caps_setup, budgets=dict.fromkeys(range(PORTS), 0), packets=capped, quiet=120),
        Phase("odd caps released", writes=caps_restore, budgets=dict.fromkeys(range(PORTS), UNLIMITED)),
        Phase("cut during a flush", writes=flush_cut_setup, budgets={0: 0}, packets=flush_cut, quiet=240,
              expect=False),
        Phase("output 0 back after the cut", writes=flush_cut_restore, budgets={0: UNLIMITED},
              packets=[packet(2, 0xE8, 16, gap=40)], expect=False),
        TrafficPhase("owed reservation behind a sender that waits for a credit", writes=owed_wait_setup(),
                     packets=owed_wait(), delivered=True, deadline=OWED_SERVICE_DEADLINE, expect=False),
    ]


def owed_wait_setup():
    """Output 0 is reserved for input 1 every fourth slot, and input 1 may
    fill its whole pool with best-effort cells."""
    setup = [stream_write(0xF0, 1 << 0), stream_write(0xF1, 1 << 0, reserved=True, strip=True),
             stream_write(0xF2, 1 << 0), stream_write(0xF3, 1 << 0)]
    setup.append((ADDRESS_QUEUE_CAPS + 4 * 1, caps_word(reserved=32, best_effort=32, minimum=0)))
    setup += calendar(lambda s: {0: 1} if s % 4 == 0 else {})
    return setup + [(ADDRESS_CONTROL, 1)]


def owed_wait(later=6):
    """Input 2 holds output 0 with a 400-word best-effort packet. Input 1
    queues 31 single cells for output 0 behind it and then starts a 24-word
    reserved stripped packet, whose first link cell takes the last free
    cell. Its head needs the first word of the next link cell, and the
    sender waits for the credit of that cell, which only a cell leaving input
    1 returns. Once input 2's packet has ended, input 3 sends single cells to
    output 0, and each must leave within OWED_SERVICE_DEADLINE of its sop.
    Every packet must leave whole."""
    packets = [packet(2, 0xF2, 400, empty=1)]
    packets += [packet(1, 0xF0, 8, empty=k % 8, gap=20 if k == 0 else 0) for k in range(31)]
    packets.append(packet(1, 0xF1, 24, empty=2))
    packets += [packet(3, 0xF3, 8, empty=k % 8, gap=480 if k == 0 else 24, flags=FLAG_DEADLINE)
                for k in range(later)]
    return packets


def test_link_errors():
    setup = [stream_write(0xC0 + i, 1 << i) for i in range(PORTS)]
    setup += [
        stream_write(0xC8, 1 << 7),
        (ADDRESS_STALL_TIMEOUT, 40),
        (ADDRESS_QUEUE_CAPS + 4 * 4, caps_word(best_effort=32, minimum=0)),
        (ADDRESS_DOWN_TIMEOUT, 0),
    ]
    traffic = [
        packet(0, 0xC0, 8, fault=FAULT_PAUSE, fault_word=6, fault_length=2, flags=FLAG_DROPPABLE),
        packet(1, 0xC1, 8, empty=4),
        packet(1, 0xC1, 4, empty=7),
        packet(1, 0xC1, 11, empty=1),
        packet(1, 0xC1, 1, empty=3),
        packet(1, 0xC1, 16, empty=5),
        packet(2, 0xC2, 12, fault=FAULT_CUT, fault_word=5, flags=FLAG_DROPPABLE),
        packet(2, 0xC2, 10, empty=2),
        packet(3, 0xC3, 9, fault=FAULT_STRAY, empty=6),
        packet(5, 0xC5, 24, fault=FAULT_PAUSE, fault_word=8, fault_length=60, close_after=8),
        packet(6, 0xC6, 16, fault=FAULT_PAUSE, fault_word=7, fault_length=3, flags=FLAG_DROPPABLE),
        packet(7, 0xC7, 24, fault=FAULT_PAUSE, fault_word=8, fault_length=10),
        packet(7, 0xC7, 32, fault=FAULT_PAUSE, fault_word=16, fault_length=20, empty=3),
    ]
    for inp in (0, 2, 3, 5, 6):
        traffic += [packet(inp, 0xC0 + inp, 8 + 4 * k, empty=k, gap=10 if k == 0 else 0) for k in range(3)]
    overrun = [packet(4, 0xC8, 8) for _ in range(40)]
    overrun.append(packet(4, 0xC8, 8, fault=FAULT_OVERRUN, fault_length=30, flags=FLAG_DROPPABLE))
    reserved_setup = [stream_write(0xA0 + o, 1 << o, reserved=True) for o in range(PORTS)]
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("violations", packets=traffic, quiet=120, expect=False),
        Phase("overrun", budgets={7: 0}, packets=overrun, quiet=120),
        Phase("overrun drained", budgets={7: UNLIMITED}),
        Phase("stall without a credit", writes=[(ADDRESS_QUEUE_CAPS + 4 * 2, caps_word(best_effort=32, minimum=0))],
              budgets={2: 0}, packets=[stall_without_credit()], quiet=120, expect=False),
        Phase("stall released", writes=[(ADDRESS_QUEUE_CAPS + 4 * 2, caps_word())], budgets={2: UNLIMITED},
              expect=False),
        Phase("cuts behind queued cells", budgets=dict.fromkeys(range(PORTS), 0), packets=queued_cuts(), quiet=120),
        Phase("queued cells released", budgets=dict.fromkeys(range(PORTS), UNLIMITED)),
        Phase("cuts behind queued reserved cells", writes=reserved_setup, budgets=dict.fromkeys(range(PORTS), 0),
              packets=queued_cuts(0xA0, 5), quiet=120),
        Phase("queued reserved cells released", budgets=dict.fromkeys(range(PORTS), UNLIMITED)),
        Phase("cuts behind queued cells, other outputs", budgets=dict.fromkeys(range(PORTS), 0),
              packets=queued_cuts(0xC0, 6), quiet=120),
        Phase("other outputs released", budgets=dict.fromkeys(range(PORTS), UNLIMITED)),
        Phase("best-effort cut beside a held packet", budgets=beside_budgets(0), packets=cut_beside(0, 0xC0),
              quiet=120),
        Phase("held best-effort packets released", budgets=dict.fromkeys(range(PORTS), UNLIMITED)),
        Phase("reserved cut beside a held packet", budgets=beside_budgets(4), packets=cut_beside(4, 0xA0),
              quiet=120),
        Phase("held reserved packets released", budgets=dict.fromkeys(range(PORTS), UNLIMITED)),
        Phase("cut after a continuation cell", packets=continuation_cut(), quiet=120),
        Phase("unstripped pause between link cells while bound", packets=unstripped_pauses(), quiet=120),
        Phase("stripped pause before the lookup returns", writes=[stream_write(0xCC, 1 << 1, strip=True)],
              packets=late_lookups(), quiet=120),
        Phase("pool held for the credit edge", writes=credit_edge_setup(), budgets={6: 0},
              packets=credit_edge_hold(), quiet=120),
        Phase("credit edge", packets=credit_edge(), quiet=120, expect=False),
        Phase("gap after a lent word, pool drained", writes=lent_cell_caps(32, 0),
              packets=lent_cell_cut(), quiet=120, expect=False),
        Phase("sender down after a lent word, pool drained", packets=lent_cell_down(), quiet=120, expect=False),
        Phase("sender down in the slot of a delayed head", packets=lent_cell_down_delayed(40, 37), quiet=120,
              expect=False),
        Phase("gap behind a short stripped packet, pool drained", packets=first_cell_behind_strip(), quiet=120,
              expect=False),
        Phase("pools held for the lending cases", writes=lending_hold_setup(), budgets=lending_hold_budgets(0),
              packets=lending_hold(), quiet=120),
        Phase("reserved minimum refuses a lending cell, pool drained",
              writes=[(ADDRESS_QUEUE_CAPS, caps_word(best_effort=32, minimum=1))], packets=lent_cell_refused(40),
              quiet=120, expect=False),
        Phase("reserved minimum refuses a lending cell, three cells free", budgets={7: 1},
              packets=lent_cell_refused(40, split=True), quiet=120, expect=False),
        Phase("stall timeout after a lent word, pool drained", writes=[(ADDRESS_STALL_TIMEOUT, LENT_STALL_TIMEOUT)],
              packets=lent_cell_stall(), quiet=120, expect=False),
        Phase("pool held for a later refusal", writes=[(ADDRESS_QUEUE_CAPS + 4 * 5, caps_word(best_effort=32, minimum=0))],
              packets=later_refusal_hold(), quiet=120),
        Phase("reserved minimum refuses a later cell behind a lending cell",
              writes=[(ADDRESS_QUEUE_CAPS + 4 * 5, caps_word(best_effort=32, minimum=1))],
              packets=later_cell_refused(40, 47), quiet=120, expect=False),
        Phase("credit edge released", writes=lent_cell_caps(16, 2) + lending_release_setup(),
              budgets=lending_hold_budgets(UNLIMITED)),
        Phase("abort beside a first cell of another queue", packets=abort_beside_first(20), quiet=120),
        TrafficPhase("two sops in consecutive cycles", writes=double_cut_setup(), packets=double_cut(16),
                     delivered=True, quiet=120, expect=False),
        Phase("cap refusal of a later packet behind a short stripped cell", writes=short_lender_setup(), budgets={3: 0},
              packets=short_lender(48), quiet=120, expect=False),
        Phase("output 3 released after the refusals", budgets={3: UNLIMITED}, expect=False),
    ]


def short_lender_setup():
    return [
        stream_write(0xCF, 1 << 3, reserved=True, strip=True),
        (ADDRESS_QUEUE_CAPS + 4 * 0, caps_word(reserved=1, best_effort=20, multicast=8, minimum=0)),
    ]


def short_lender(rounds):
    """Input 0 sends a stripped packet P of 5 to 7 words to output 5, which
    ends in its first storage cell S, and then a stripped reserved packet Q of
    three link cells to output 3. Input 7 first spends the credits that output
    3 holds, so Q's first cell stays queued, cap_reserved (1) refuses its
    second and the cut frees both. Input 6 holds output 5 with a packet of 3
    cells on a period one cycle longer than input 0's, so S is dequeued at
    every offset from Q's sop, and input 0's period of 39 cycles turns Q
    through every slot phase. In some rounds S is the last cell of its queue
    when its dequeue finds Q's second link cell at the head of the pending
    list. That cell lends S no word, since P has ended."""
    packets = [packet(7, 0xC3, 8, empty=k % 8) for k in range(10)]
    for k in range(rounds):
        words = 5 + k % 3
        packets.append(packet(0, 0xCB, words, empty=k % 8, gap=39 - 24 - words if k else 120))
        packets.append(packet(0, 0xCF, 24, empty=k % 4, flags=FLAG_CAP_CUT | FLAG_DROPPABLE))
        packets.append(packet(6, 0xC5, 24, empty=k % 8, gap=112 if k == 0 else 40 - 24))
    return packets


def double_cut_setup():
    return [
        stream_write(0xCD, 1 << 4, reserved=True, strip=True),
        stream_write(0xCE, 1 << 2, reserved=True, strip=True),
    ]


def double_cut(rounds):
    """Inputs 6 and 7 each send a packet A that the sop of a packet B cuts,
    then B, whose sop the sop of a packet C follows in the next cycle. B's
    stream is reserved and stripped, to output 4 from input 6 and to output 2
    from input 7, so it is cut with only its header. A's length turns the
    first cut through every slot phase. Input 3 sends to outputs 4 and 2
    throughout, and every one of its packets must leave."""
    packets = []
    for k in range(rounds):
        for inp, target, other in ((6, 0xCD, 0xC1), (7, 0xCE, 0xC0)):
            cut = 6 + (k + inp) % 8
            packets.append(packet(inp, other, 24, gap=30 + k % 3, fault=FAULT_CUT, fault_word=cut,
                                  flags=FLAG_DROPPABLE))
            packets.append(packet(inp, target, 16, fault=FAULT_CUT, fault_word=1, flags=FLAG_DROPPABLE))
            packets.append(packet(inp, other, 8 + k % 3, empty=k % 8))
    for k in range(rounds + 2):
        packets.append(packet(3, 0xC4, 8, empty=k % 8, gap=40 if k == 0 else 17))
        packets.append(packet(3, 0xC2, 8, empty=(k + 1) % 8, gap=17))
    return packets


def unstripped_pauses():
    """Input 0 holds many credits and pauses for one cycle after link cell 1
    or 2 of packets that keep their header. The pause is not a gap, because
    only stripped heads are requested before their next link cell, so every
    packet must leave whole."""
    return [packet(0, 0xC3, 24, empty=k % 8, gap=4, fault=FAULT_PAUSE, fault_word=8 * (1 + k % 2), fault_length=1)
            for k in range(8)]


def late_lookups():
    """Input 2 sends six one-word packets back to back and then a stripped
    packet whose bound sender pauses after its first link cell for 12 to 30
    cycles. The stripped packet's lookup waits behind the six on the pending
    list, so the pause is judged before its strip bit is known. It is not a
    gap, and the packet must leave whole although its head is filed during
    the pause."""
    packets = []
    for k in range(4):
        packets += [packet(2, 0xC2, 1, empty=(k + n) % 8, gap=20 if n == 0 else 0) for n in range(6)]
        packets.append(packet(2, 0xCC, 24, empty=k, fault=FAULT_PAUSE, fault_word=8, fault_length=12 + 6 * k,
                              late_lookup=True))
    return packets


def credit_edge_setup():
    return [
        stream_write(0xCA, 1 << 6),
        stream_write(0xCB, 1 << 5, strip=True),
        (ADDRESS_QUEUE_CAPS + 4 * 1, caps_word(best_effort=32, minimum=0)),
    ]


def credit_edge_hold():
    """Output 6 takes the 8 cells it holds credits for, and 30 more stay
    queued at input 1, which leaves it 2 free cells."""
    return [packet(1, 0xCA, 8, empty=k % 8) for k in range(38)]


def credit_edge():
    """Stripped packets of 3 link cells from input 1, which has 2 free
    cells. Link cells 0 and 1 spend both credits, and the credit for link cell
    2 comes back when cell 0 leaves, a few cycles before the end of link cell
    1. The gaps sweep the slot phase, so that credit arrives in cycle t - 4 of
    some packets, which binds the sender, and in cycle t - 3 of others, which
    does not. Each sender pauses before link cell 2."""
    return [packet(1, 0xCB, 24, empty=k % 8, gap=40 + k, fault=FAULT_PAUSE, fault_word=16, fault_length=2)
            for k in range(12)]


def lent_cell_caps(best_effort, minimum):
    return [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(best_effort=best_effort, minimum=minimum)) for p in (2, 3)]


def lent_cell_cut():
    """Input 1 has the 2 free cells left by the credit edge hold, and input 2
    fills its pool to 4 free cells behind output 6. Each sends stripped
    packets to output 5 with a gap near the end of the last link cell, then
    an unstripped packet that waits for the credit of the cut. Input 3 holds
    output 5 with long packets, so a stripped head is at times granted in
    the slot of the cut and its last word is read from the cut cell after
    the cut. That cell must stay held until the read, or the waiting packet
    takes it and its first word ends the stripped cell."""
    packets = []
    for k in range(64):
        packets.append(packet(1, 0xCB, 16, gap=24 + k % 11, fault=FAULT_PAUSE, fault_word=14 + k % 2, fault_length=1,
                              flags=FLAG_DROPPABLE))
        packets.append(packet(1, 0xC5, 8, empty=k % 8))
    packets += [packet(2, 0xCA, 8, empty=k % 8) for k in range(28)]
    for k in range(40):
        packets.append(packet(2, 0xCB, 24, gap=20 + k % 13, fault=FAULT_PAUSE, fault_word=21 + k % 3, fault_length=1,
                              flags=FLAG_DROPPABLE))
        packets.append(packet(2, 0xC5, 8, empty=k % 8))
    packets += [packet(3, 0xC5, 24 + k % 9, empty=k % 8, gap=6 + k % 5) for k in range(64)]
    return packets


def lent_cell_down():
    """Inputs 1 and 2 keep their drained pools and send stripped packets to
    output 5 whose senders go down once the fabric has taken the first word of
    a link cell that lends a head its last word. Each is followed by an
    unstripped packet that waits for the credits of the cut. Input 3 holds
    output 5, so the heads are granted at varying slots, at times in the slot
    of the cut."""
    packets = []
    for k in range(64):
        packets.append(packet(1, 0xCB, 16, gap=24 + k % 11, fault=FAULT_DOWN, fault_word=10 + k % 4 // 3,
                              fault_length=3 + k % 3))
        packets.append(packet(1, 0xC5, 8, empty=k % 8))
    for k in range(64):
        packets.append(packet(2, 0xCB, 8 * (2 + k % 3 // 2), gap=20 + k % 13, fault=FAULT_DOWN,
                              fault_word=10 if k % 3 else 18, fault_length=3 + k % 2))
        packets.append(packet(2, 0xC5, 8 * (1 + k % 2), empty=k % 8))
    packets += contention_on_output_5(64)
    return packets


def lent_cell_down_delayed(rounds, period):
    """Input 2 sends stripped packets of 16 words whose sender goes down one
    cycle after the fabric took word 8, each followed by an unstripped
    packet. Input 6 sends a cell to output 5 five cycles before each stripped
    packet, which delays the head's grant by a slot. The rounds repeat every
    period cycles, an odd number, so the slot phase turns through all four
    values, and in one of them the head is granted while the lending cell is
    still the pending head and the cut comes before that cell moves."""
    packets = []
    for k in range(rounds):
        packets.append(packet(2, 0xCB, 16, gap=14, fault=FAULT_DOWN, fault_word=10, fault_length=3))
        packets.append(packet(2, 0xC5, 8, empty=k % 8))
        packets.append(packet(6, 0xC5, 8, empty=k % 8, gap=9 if k == 0 else period - 8))
    return packets


def first_cell_behind_strip():
    """Input 1 keeps its 2 free cells and sends a stripped packet of 5 words,
    which ends in its first storage cell and borrows no word, and then an
    unstripped packet that a gap cuts after its first cell is filed. Input 3
    holds output 5, so the short head is at times read in the slot in which
    the cut frees the first cell queued behind it."""
    packets = []
    for k in range(48):
        packets.append(packet(1, 0xCB, 5, empty=k % 8, gap=12 + k % 7))
        packets.append(packet(1, 0xC5, 8, fault=FAULT_PAUSE, fault_word=6 + k % 2, fault_length=1,
                              flags=FLAG_DROPPABLE))
    return packets + contention_on_output_5(40)


def lending_hold_budgets(budget):
    return {o: budget for o in (0, 1, 2, 3, 4, 6, 7)}


def lending_hold_setup():
    return [(ADDRESS_QUEUE_CAPS + 4 * p, caps_word(best_effort=32, minimum=0)) for p in (0, 4)]


def lending_release_setup():
    return [
        (ADDRESS_QUEUE_CAPS + 4 * 0, caps_word()),
        (ADDRESS_QUEUE_CAPS + 4 * 4, caps_word(best_effort=32, minimum=0)),
        (ADDRESS_QUEUE_CAPS + 4 * 5, caps_word()),
        (ADDRESS_STALL_TIMEOUT, 40),
    ]


def lending_hold():
    """Every output but 5 keeps the credits it holds. Input 0 spends them on
    outputs 0 to 4 and 7, then leaves one reserved cell queued for each output
    but 5 and fills its pool to 2 free cells behind output 6. Input 4 fills
    its pool to 3 free cells behind output 6."""
    packets = [packet(0, 0xC0 + o, 8, empty=k % 8) for k in range(8) for o in (0, 1, 2, 3, 4, 7)]
    packets += [packet(0, 0xA0 + o, 8, empty=o, gap=60 if o == 0 else 0) for o in (0, 1, 2, 3, 4, 6, 7)]
    packets += [packet(0, 0xCA, 8, empty=k % 8) for k in range(23)]
    packets += [packet(4, 0xCA, 8, empty=k % 8) for k in range(29)]
    return packets


def contention_on_output_5(count):
    return [packet(3, 0xC5, 16 + k % 25, empty=k % 8, gap=6 + k % 5) for k in range(count)]


def lent_cell_refused(rounds, split=False):
    """With a reserved minimum of 1 and seven reserved queues holding a cell,
    input 0 lacks one cell for the empty reserved queue of output 5, so a
    best-effort cell is admitted only while another cell stays free. Each
    stripped packet then has its first cell admitted and the cell that lends
    that head its last word refused. Input 6 sends a cell to output 5 five
    cycles before each stripped packet, which delays the head's grant by a
    slot. The rounds repeat every 39 cycles, so the slot phase of the packets
    turns through all four values, and in one of them the lending cell is
    refused in cycle 5 of the slot before the head's grant.

    With split, every other unstripped packet has two cells and its second
    cell is refused as well, so the rounds no longer keep step with input 6.
    Three free cells then leave the free list in changing order, and a
    lending cell that is still the pending head can follow a head whose next
    pointer names another cell."""
    packets = []
    for k in range(rounds):
        packets.append(packet(0, 0xCB, 16, gap=12, close_after=WORDS_PER_CELL,
                              flags=FLAG_CAP_CUT | FLAG_DROPPABLE | FLAG_WHOLE_ALLOWED))
        if split and k % 2:
            packets.append(packet(0, 0xC5, 16, empty=k % 8, gap=3, close_after=WORDS_PER_CELL,
                                  flags=FLAG_CAP_CUT | FLAG_DROPPABLE | FLAG_WHOLE_ALLOWED))
        else:
            packets.append(packet(0, 0xC5, 8, empty=k % 8, gap=3))
        packets.append(packet(6, 0xC5, 8, empty=k % 8, gap=7 if k == 0 else 31))
    return packets


LENT_STALL_TIMEOUT = 4


def later_refusal_hold():
    """Input 5 leaves one reserved cell queued for each output but 5 and fills
    its pool to 3 free cells behind output 6."""
    packets = [packet(5, 0xA0 + o, 8, empty=o) for o in (0, 1, 2, 3, 4, 6, 7)]
    return packets + [packet(5, 0xCA, 8, empty=k % 8) for k in range(22)]


def later_cell_refused(rounds, period):
    """Input 5 lacks one cell for the reserved minimum of 1 and has 3 free
    cells, so a stripped packet of three link cells has its third cell
    refused unless the head has left by then. Input 6 holds output 5 with a
    packet of two cells that starts seven cycles before each stripped packet,
    so the head is at times read while the third cell is refused and the
    second, which lends the head its last word, is still queued. The packet
    is then closed after 8 words, or after 16 when the second cell was read
    instead."""
    packets = []
    for k in range(rounds):
        packets.append(packet(5, 0xCB, 24, gap=12, close_after=WORDS_PER_CELL,
                              flags=FLAG_CAP_CUT | FLAG_DROPPABLE | FLAG_WHOLE_ALLOWED))
        packets.append(packet(5, 0xC5, 8, empty=k % 8, gap=3))
        packets.append(packet(6, 0xC5, 16, empty=k % 8, gap=5 if k == 0 else period - 16))
    return packets


def lent_cell_stall():
    """Input 4 has 3 free cells. It sends an unstripped packet and then a
    stripped packet of 17 words, whose two full link cells take the other 2
    cells. The sender then waits for the credit that the unstripped packet
    returns when it leaves, and keeps valid low until STALL_TIMEOUT cuts the
    packet. Input 3 holds output 5, so the stripped head waits behind the
    unstripped packet and is at times read in the slot of the cut."""
    packets = []
    for k in range(80):
        packets.append(packet(4, 0xC5, 8, empty=k % 8, gap=4 + k % 7))
        packets.append(packet(4, 0xCB, 17, fault=FAULT_STALL, fault_length=LENT_STALL_TIMEOUT + 2 + k % 3,
                              flags=FLAG_DROPPABLE))
    return packets + contention_on_output_5(96)


def stall_without_credit():
    """Input 2 sends one long packet to output 2 while its credits are
    withheld, so the input's pool runs out and the sender waits for a credit
    between link cells, as the link rule allows. Once credits return it keeps
    valid low for longer than STALL_TIMEOUT, which cuts the packet."""
    return packet(2, 0xC2, 480, empty=3, fault=FAULT_STALL, fault_length=60, flags=FLAG_DROPPABLE)


def continuation_cut():
    """Input 3 stalls between the second and third link cells of a packet
    for output 7 until STALL_TIMEOUT cuts it, after its first and second
    cells have crossed. The abort must free output 7 and close the packet
    after 16 words, and packets from inputs 4 and 6 must then follow."""
    packets = [packet(3, 0xC7, 32, fault=FAULT_PAUSE, fault_word=16, fault_length=60, close_after=16)]
    packets.append(packet(3, 0xC7, 12, empty=4))
    packets.append(packet(4, 0xC7, 16, empty=1, gap=90))
    packets.append(packet(6, 0xC7, 24, empty=6, gap=100))
    return packets


def abort_beside_first(gap):
    """Four inputs each queue a packet B for an output that another input
    holds for 5 cells, then send a packet A to a third output, which a gap
    cuts after its first cell has crossed. The four cuts fall one clk_div4
    cycle apart, so their aborts reach the arbiter in cycles 1, 3 and 5 of
    the slot whose match grants every B its first cell, and in cycle 1 of
    the next. Every B must leave whole, a later packet of B's queue cut in
    the same way must free B's output, and the packets after it must reach
    both outputs."""
    packets = []
    for k, (inp, holder, cut_output, held_output) in enumerate(((2, 6, 4, 5), (3, 7, 0, 1), (0, 4, 6, 7),
                                                                (1, 5, 2, 3))):
        packets.append(packet(holder, 0xC0 + held_output, 40, empty=k))
        packets.append(packet(inp, 0xC0 + held_output, 8, empty=k + 1, gap=gap + k))
        packets.append(packet(inp, 0xC0 + cut_output, 24, fault=FAULT_PAUSE, fault_word=12, fault_length=3,
                              flags=FLAG_DROPPABLE))
        packets.append(packet(inp, 0xC0 + held_output, 24, fault=FAULT_PAUSE, fault_word=12, fault_length=3,
                              flags=FLAG_DROPPABLE, gap=40))
        packets.append(packet(inp, 0xC0 + cut_output, 16, empty=k + 2, gap=40))
        packets.append(packet(holder, 0xC0 + held_output, 16, empty=k + 3, gap=160))
    return packets


def beside_budgets(first):
    """Outputs first to first + 3 keep only the credits they hold."""
    return {o: 0 if first <= o < first + 4 else UNLIMITED for o in range(PORTS)}


def cut_beside(first, first_stream):
    """Inputs first to first + 3 each send a packet of 12 cells to another
    output of that group of four, where it stalls when the held credits run
    out. A second packet of the same class then starts on an output of the
    other group and is cut by a gap after its first cell has crossed. The
    abort frees only the cut packet's output, so the stalled packet must
    leave whole once its credits return."""
    packets = []
    for inp in range(first, first + 4):
        held = first + (inp + 1) % 4
        other = (inp + 4) % PORTS
        packets.append(packet(inp, first_stream + held, 96, empty=inp % 8))
        packets.append(packet(inp, first_stream + other, 24, fault=FAULT_PAUSE, fault_word=12, fault_length=3,
                              flags=FLAG_DROPPABLE))
    return packets


def queued_cuts(first_stream=0xC0, shift=0):
    """Input i sends to output i + shift while its credits are withheld, so
    later packets queue behind the cells that the held credits let through.
    Gaps then cut six packets whose first cells are queued behind other
    packets, and the packets after each cut must still leave whole."""
    packets = []
    for inp in range(PORTS):
        stream = first_stream + (inp + shift) % PORTS
        packets += [packet(inp, stream, 24 - k % 2, empty=k % 8, gap=8 if k == 0 else 0) for k in range(3)]
        for cut in range(6):
            cells = 1 + (inp + cut) % 2
            packets.append(packet(inp, stream, 8 * cells - cut, empty=(inp + cut) % 8))
            packets.append(packet(inp, stream, 24, fault=FAULT_PAUSE, fault_word=12, fault_length=3,
                                  flags=FLAG_DROPPABLE))
        packets += [packet(inp, stream, 16 - 8 * k, empty=k + 1) for k in range(2)]
    return packets


def test_tables():
    setup = [stream_write(0xD0 + i, 1 << ((i + 1) % PORTS)) for i in range(PORTS)]
    setup.append(stream_write(0xD8, (1 << 5) | (1 << 6)))
    setup += calendar(lambda s: {(s % PORTS): (s + 7) % PORTS})
    setup.append((ADDRESS_CONTROL, 1))
    traffic = []
    for k in range(36):
        for i in range(PORTS):
            stream = 0xD8 if i == 2 and k % 2 else 0xD0 + i
            traffic.append(packet(i, stream, 8 * (1 + (k + i) % 2) - (k % 3), empty=k % 8, gap=6 + (i + k) % 5))
    mid = [
        stream_write(0xD3, 1 << 0),
        (ADDRESS_ZONE_MASK + 4 * 2, 0x3F),
        calendar_write(5, {0: 3, 4: 1}),
        stream_write(0xD5, 0),
        stream_write(0xD5, 1 << 1),
        (ADDRESS_ZONE_MASK + 4 * 2, 0xFF),
    ]
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("writes in traffic", packets=traffic, action=ACTION_MID_WRITES, action_time=120,
              mid_writes=mid, expect=False),
    ]


def test_reset_core():
    setup = unicast_streams()
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("reset in traffic", packets=permutation_rounds(16, [2, 1, 3]), action=ACTION_CORE_RESET,
              action_time=150, expect=False, quiet=120),
        Phase("after reset", writes=setup, packets=permutation_rounds(8, [1, 2]), reset_before=True),
    ]


def test_reset_axi():
    setup = unicast_streams() + [(ADDRESS_ZONE_MASK + 4 * 4, 0xFF)]
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("AXI reset in traffic", packets=permutation_rounds(16, [1, 2, 3]), action=ACTION_AXI_RESET,
              action_time=120),
    ]


def test_neighbour():
    setup = unicast_streams()
    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("rx2 sender reset", packets=permutation_rounds(10, [2, 3]), action=ACTION_RX_PEER_DOWN,
              action_argument=2, action_time=100, expect=False, quiet=120),
        Phase("rx2 back", packets=permutation_rounds(4, [1, 2])),
        Phase("tx3 down after the first word of a short cell", packets=receiver_down_rounds(), expect=False, quiet=120),
        Phase("tx5 receiver reset", packets=permutation_rounds(10, [3, 2]), action=ACTION_TX_PEER_DOWN,
              action_argument=5, action_time=100, expect=False, quiet=200),
        Phase("tx5 back", packets=permutation_rounds(4, [2, 1])),
    ]


def receiver_down_rounds(rounds=16, period=90):
    """Input 0 sends a 9-word packet, a full cell and a one-word cell, to
    the idle output 3, and tx3_peer_up falls for 3 cycles in the cycle after
    the packet's first word is on tx3, and in later rounds one to three
    cycles later. Every group of four rounds puts the sop in each slot phase.
    The packet is abandoned, and a packet of input 1 must then leave on
    output 3 whole."""
    packets = []
    last = {0: 0, 1: 0}
    for k in range(rounds):
        sop = 40 + period * k + k % 4
        packets.append(packet(0, 8 * 3 + 0, 9, empty=k % 8, gap=sop - last[0], fault=FAULT_RECEIVER_DOWN,
                              fault_word=1 + k // 4 % 4, fault_length=3))
        packets.append(packet(1, 8 * 3 + 1, 16, empty=(k + 3) % 8, gap=sop + 50 - last[1]))
        last = {0: sop + 9, 1: sop + 50 + 16}
    return packets


def test_align():
    """A pulse that stretches a period moves the clk_div4 edge on one side of a
    link a period before the other, so one transfer across the link is seen
    twice. The stretching pulses are therefore sent with the links idle, and
    traffic starts after them."""
    setup = unicast_streams()

    def after_pulse(rounds, lengths):
        packets = permutation_rounds(rounds, lengths)
        for packet in packets[:PORTS]:
            packet.gap = 40
        return packets

    return [
        Phase("setup", writes=setup, quiet=16),
        Phase("agreeing pulses", packets=permutation_rounds(8, [2, 1]), action=ACTION_ALIGN_AGREE, action_time=60),
        Phase("stretch by 1", packets=after_pulse(8, [1, 3]), action=ACTION_ALIGN_SHIFT,
              action_argument=1, action_time=2),
        Phase("stretch by 3", packets=after_pulse(8, [2, 2]), action=ACTION_ALIGN_SHIFT,
              action_argument=3, action_time=2),
        Phase("stretch by 2", packets=after_pulse(8, [3, 1]), action=ACTION_ALIGN_SHIFT,
              action_argument=2, action_time=2),
        Phase("clear beside a disagreeing pulse", action=ACTION_ALIGN_CLEAR, action_time=8, expect=False),
    ]


TESTS = [
    ("workload", test_workload),
    ("latency", test_latency),
    ("reserved_odd", test_reserved_odd),
    ("contention", test_contention),
    ("multicast", test_multicast),
    ("credits", test_credits),
    ("link_errors", test_link_errors),
    ("tables", test_tables),
    ("reset_core", test_reset_core),
    ("reset_axi", test_reset_axi),
    ("neighbour", test_neighbour),
    ("align", test_align),
]


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------
def run_test(phases, depth):
    model = Model(depth)
    results = []
    for phase in phases:
        if phase.reset_before:
            fresh = Model(depth)
            fresh.time = model.time
            model = fresh
        for sender in model.senders:
            sender.idle = 0
            sender.longest_credit_wait = 0
        results.append(model.run_phase(phase))
    return model, results


def figures(phases, results):
    found = {}
    for phase, result in zip(phases, results):
        if phase.measure & MEASURE_INTERVAL:
            found["cell_interval"] = cell_interval(result["cell_times"])
        if phase.measure & MEASURE_BROADCAST:
            found["broadcast_cell_interval"] = cell_interval(result["cell_times"])
        if phase.measure & (MEASURE_LATENCY | MEASURE_FLOOD) and result["latencies"]:
            key = "reserved_latency" if phase.measure & MEASURE_LATENCY else "flood_latency"
            found[key] = max(result["latencies"])
    return found


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def budget_field(budgets):
    value = 0
    for output in range(PORTS):
        budget = budgets.get(output, "keep")
        code = 0xFE if budget == "keep" else 0xFF if budget is None else budget
        value |= code << (8 * output)
    return value


def packet_word(p):
    fields = [
        (p.input, 0, 3),
        (p.stream, 3, 8),
        (p.words, 11, 10),
        (p.empty, 21, 3),
        (p.gap, 24, 12),
        (p.fault, 36, 3),
        (p.fault_word, 39, 10),
        (p.fault_length, 49, 8),
        (int(p.measure), 57, 1),
        (p.flags & 15, 58, 4),
        (p.close_after // WORDS_PER_CELL, 62, 4),
        (int(p.late_lookup), 66, 1),
        ((p.flags >> 4) & 1, 67, 1),
        ((p.flags >> 5) & 1, 68, 1),
    ]
    word = 0
    for value, low, width in fields:
        if value >= 1 << width:
            raise ValueError(f"packet field {value} does not fit in {width} bits")
        word |= value << low
    return word


def phase_word(test, phase, first_packet, first_write, flags):
    fields = [
        (test, 0, 4),
        (phase.action, 4, 4),
        (phase.action_argument, 8, 8),
        (phase.action_time, 16, 16),
        (first_packet, 32, 16),
        (len(phase.packets), 48, 16),
        (first_write, 64, 16),
        (len(phase.writes), 80, 8),
        (len(phase.mid_writes), 88, 8),
        (phase.optional, 96, 8),
        (flags, 104, 8),
        (phase.quiet, 112, 16),
        (int(getattr(phase, "delivered", False)), 128, 1),
        (int(getattr(phase, "trend", False)), 129, 1),
        (int(getattr(phase, "turns", False)), 130, 1),
        (int(getattr(phase, "rate", False)), 131, 1),
        (int(getattr(phase, "held", None) is not None), 132, 1),
        (getattr(phase, "deadline", 0), 136, 16),
        (getattr(phase, "held", None) or 0, 152, 16),
    ]
    word = 0
    for value, low, width in fields:
        if value >= 1 << width:
            raise ValueError(f"phase field {value} does not fit in {width} bits")
        word |= value << low
    return word


def array(name, width, values, per_line=4):
    digits = (width + 3) // 4
    body = []
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'h{v:0{digits}x}" for v in values[start:start + per_line])
        body.append("    " + chunk)
    lines = [f"localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{"]
    lines.append(",\n".join(body))
    lines.append("};")
    return "\n".join(lines)


def write_vectors(path, depth, report):
    phase_words, budget_words, cells_words, packets_words = [], [], [], []
    packet_words, write_words = [], []
    test_first, test_count = [], []
    test_figures = []
    for test_index, (name, make) in enumerate(TESTS):
        phases = make()
        model, results = run_test(phases, depth)
        found = figures(phases, results)
        test_figures.append(found)
        test_first.append(len(phase_words))
        test_count.append(len(phases))
        if report:
            print(f"{name}:")
        for phase, result in zip(phases, results):
            if any(p.flags & FLAG_DEADLINE for p in phase.packets) and not getattr(phase, "deadline", 0):
                raise ValueError(f"phase {phase.name} has packets with a deadline but no bound")
            if getattr(phase, "rate", False) and cell_interval(result["cell_times"]) > WORDS_PER_CELL:
                raise ValueError(f"phase {phase.name}: the model is below full rate")
            flags = (int(phase.expect) << 0) | (phase.measure << 1) | (int(phase.reset_before) << 5)
            phase_words.append(phase_word(test_index, phase, len(packet_words), len(write_words), flags))
            budget_words.append(budget_field(phase.budgets))
            cells = sum(c << (16 * o) for o, c in enumerate(result["cells"]))
            packets = sum(c << (16 * o) for o, c in enumerate(result["packets"]))
            cells_words.append(cells)
            packets_words.append(packets)
            packet_words += [packet_word(p) for p in phase.packets]
            write_words += [(a << 32) | d for a, d in phase.writes + phase.mid_writes]
            if report:
                print(f"  {phase.name:32s} cycles {result['cycles']:6d} cells {result['cells']}"
                      f" packets {result['packets']}")
        if report:
            counters = model.counters()
            for port, row in enumerate(counters):
                nonzero = {k: v for k, v in row.items() if v}
                print(f"  port {port} {nonzero}")
            print(f"  figures {found}")

    interval = test_figures[0].get("cell_interval", 0.0)
    broadcast = test_figures[4].get("broadcast_cell_interval", 0.0)
    latency = test_figures[1].get("reserved_latency", 0)
    lines = [
        "// ----------------------------------------------------------------------------",
        "// weywot_xbar_vectors.svh : bench traffic and model figures",
        "// ----------------------------------------------------------------------------",
        f"// Generated by model/make_vectors.py (EGRESS_DEPTH {depth}). Do not edit.",
        "",
        f"localparam int VECTOR_TESTS   = {len(TESTS)};",
        f"localparam int VECTOR_PHASES  = {len(phase_words)};",
        f"localparam int VECTOR_PACKETS = {len(packet_words)};",
        f"localparam int VECTOR_WRITES  = {len(write_words)};",
        "",
        "// Model figures",
        f"localparam int  MODEL_RESERVED_LIMIT       = {RESERVED_LATENCY_LIMIT};",
        f"localparam int  MODEL_RESERVED_BOUND       = {reserved_latency_bound()};",
        f"localparam int  MODEL_RESERVED_STRIP_BOUND = {reserved_latency_bound(strip=True)};",
        f"localparam int  MODEL_FLOOD_BOUND          = {reserved_latency_bound(4) + 3};",
        f"localparam int  MODEL_ODD_BOUND            = {reserved_latency_bound(2) + 3};",
        f"localparam int  MODEL_RESERVED_LATENCY     = {latency};",
        f"localparam real MODEL_CELL_INTERVAL        = {interval:.3f};",
        f"localparam real MODEL_BROADCAST_INTERVAL   = {broadcast:.3f};",
        "",
        "// Bounds of particular cases",
        f"localparam int  BENCH_TREND_SLACK          = {TREND_SLACK};",
        f"localparam int  BENCH_ALIGN_CLEAR_OFFSETS  = {ALIGN_CLEAR_OFFSETS};",
        "",
        "// Tests: first phase and phase count",
        "localparam int TEST_FIRST_PHASE [VECTOR_TESTS] = '{" + ", ".join(map(str, test_first)) + "};",
        "localparam int TEST_PHASES      [VECTOR_TESTS] = '{" + ", ".join(map(str, test_count)) + "};",
        "",
        "// Phases: {held, deadline, checks, quiet, flags, optional, mid writes, writes,",
        "// first write, packets, first packet, action time, action argument, action, test}",
        array("PHASE_TABLE", 168, phase_words, 2),
        "",
        "// Receiver credit budgets per output (8 bits each, FF unlimited, FE unchanged)",
        array("PHASE_BUDGET", 64, budget_words, 4),
        "",
        "// Model: cells and packets delivered per output in each phase (16 bits each)",
        array("PHASE_CELLS", 128, cells_words, 2),
        array("PHASE_DELIVERED", 128, packets_words, 2),
        "",
        "// Packets: {deadline, whole allowed, late lookup, close after, flags, measure,",
        "// fault length, fault word, fault, gap, empty, words, stream, input}",
        array("PACKET_TABLE", 72, packet_words or [0], 4),
        "",
        "// Register writes: {address, data}",
        array("WRITE_TABLE", 48, write_words or [0], 4),
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def top_depth(root):
    with open(os.path.join(root, "rtl", "weywot_xbar.sv")) as handle:
        found = re.findall(r"parameter\s+int\s+EGRESS_DEPTH\s*=\s*(\d+)", handle.read())
    if len(found) != 1:
        sys.exit("make_vectors: EGRESS_DEPTH default not found once in rtl/weywot_xbar.sv")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--depth", type=int, default=top_depth(root))
    parser.add_argument("--output", default=os.path.join(root, "tb", "vectors", "weywot_xbar_vectors.svh"))
    parser.add_argument("--report", action="store_true")
    arguments = parser.parse_args()
    write_vectors(arguments.output, arguments.depth, arguments.report)


if __name__ == "__main__":
    main()
