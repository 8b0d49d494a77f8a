# ----------------------------------------------------------------------------
# xbar_model.py : slot-level reference model of the fabric
# ----------------------------------------------------------------------------
"""Slot-level reference model of Weywot-XBAR.

Time advances in clk_div4 cycles. A slot is 4 cycles, and the match for slot
n+1 is made from the state at the end of slot n. The model is not cycle exact.
It gives the delivered cells and packets per output, the drop counters and the
latency figures that the testbench compares against.
"""

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and register map
# ----------------------------------------------------------------------------
PORTS = 8
CELLS = 32
WORDS_PER_CELL = 8
SLOT_CYCLES = 4
SLOTS = 32
OWED_LIMIT = 32
LANDING_WORDS = 4

KIND_RESERVED = 0
KIND_BEST_EFFORT = 1
KIND_MULTICAST = 2

ADDRESS_ID = 0x0000
ADDRESS_STATUS = 0x0004
ADDRESS_CONTROL = 0x0008
ADDRESS_DOWN_TIMEOUT = 0x000C
ADDRESS_STALL_TIMEOUT = 0x0010
ADDRESS_ZONE_MASK = 0x0100
ADDRESS_QUEUE_CAPS = 0x0200
ADDRESS_CALENDAR = 0x1000
ADDRESS_STREAM = 0x2000
ADDRESS_COUNTER = 0x3000

ID_VALUE = 0x5758_0100
QUEUE_CAPS_RESET = 0x0210_1010
DOWN_TIMEOUT_RESET = 128
STALL_TIMEOUT_RESET = 256

COUNTER_NAMES = ("rx_packet", "rx_drop_filter", "rx_drop_cap", "rx_drop_down",
                 "rx_link_error", "rx_truncated", "tx_packet", "tx_truncated")

# Sender faults
FAULT_NONE = 0
FAULT_PAUSE = 1      # valid low before word fault_word for fault_length cycles
FAULT_CUT = 2        # abandoned after fault_word words, next sop follows at once
FAULT_STRAY = 3      # one word without sop and without credit before the sop
FAULT_OVERRUN = 4    # first link cell sent without a credit
FAULT_STALL = 5      # after its first wait for a credit between link cells, valid
                     # stays low for fault_length cycles once the credit is there
FAULT_DOWN = 6       # up level low for fault_length cycles from the cycle of word
                     # fault_word, which the fabric sees with word fault_word - 1,
                     # and the packet abandoned

# Pipeline figures in clk_div4 cycles, from the latency budget. A cell may
# use a slot that starts ELIGIBLE_DELAY cycles after its first word was on the
# rx pins, and its first word reaches the tx pins TX_DELAY cycles after the
# slot starts. A word that the cell must wait for (a stripped cell's last word)
# makes it eligible for a slot ARRIVAL_DELAY cycles after that word arrived.
# A stripped cell whose sender is bound by the link rule to send that word at
# once is eligible STRIP_DELAY cycles after its first forwarded word.
ELIGIBLE_DELAY = 6
STRIP_DELAY = 5
ARRIVAL_DELAY = 4
TX_DELAY = 2

# The model sends a word in the cycle in which the transmit register takes it,
# one cycle before the word is on the tx pins (specification, section 4).
OUTPUT_REGISTER = 1

RESERVED_LATENCY_LIMIT = 12


def entry_word(bitmap, reserved=False, strip=False, spare=0):
    return (bitmap & 0xFF) | (int(reserved) << 8) | (int(strip) << 9) | ((spare & 0x3FFFFF) << 10)


def caps_word(reserved=16, best_effort=16, multicast=16, minimum=2):
    return reserved | (best_effort << 8) | (multicast << 16) | (minimum << 24)


def popcount(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------------
# Traffic description
# ----------------------------------------------------------------------------
@dataclass
class Packet:
    input: int
    stream: int
    words: int
    empty: int = 0
    gap: int = 0
    fault: int = FAULT_NONE
    fault_word: int = 0
    fault_length: int = 0
    late_lookup: bool = False    # filed only after its first link cell, behind other lookups
    measure: bool = False


@dataclass
class Phase:
    name: str
    writes: list = field(default_factory=list)
    budgets: dict = field(default_factory=dict)
    packets: list = field(default_factory=list)
    action: int = 0
    action_argument: int = 0
    action_time: int = 0
    mid_writes: list = field(default_factory=list)
    optional: int = 0
    quiet: int = 64
    measure: int = 0
    expect: bool = True
    reset_before: bool = False


MEASURE_INTERVAL = 1
MEASURE_LATENCY = 2
MEASURE_FLOOD = 4
MEASURE_BROADCAST = 8

ACTION_NONE = 0
ACTION_CORE_RESET = 1
ACTION_AXI_RESET = 2
ACTION_RX_PEER_DOWN = 3
ACTION_TX_PEER_DOWN = 4
ACTION_ALIGN_AGREE = 5
ACTION_ALIGN_SHIFT = 6
ACTION_MID_WRITES = 7


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [0] * 256
        self.calendar = [0] * SLOTS
        self.zone = [0xFF] * PORTS
        self.caps = [QUEUE_CAPS_RESET] * PORTS
        self.control = 0
        self.down_timeout = DOWN_TIMEOUT_RESET
        self.stall_timeout = STALL_TIMEOUT_RESET

    def write(self, address, data):
        if ADDRESS_STREAM <= address < ADDRESS_STREAM + 4 * 256:
            self.table[(address - ADDRESS_STREAM) >> 2] = data
        elif ADDRESS_CALENDAR <= address < ADDRESS_CALENDAR + 4 * SLOTS:
            self.calendar[(address - ADDRESS_CALENDAR) >> 2] = data
        elif ADDRESS_ZONE_MASK <= address < ADDRESS_ZONE_MASK + 4 * PORTS:
            self.zone[(address - ADDRESS_ZONE_MASK) >> 2] = data & 0xFF
        elif ADDRESS_QUEUE_CAPS <= address < ADDRESS_QUEUE_CAPS + 4 * PORTS:
            self.caps[(address - ADDRESS_QUEUE_CAPS) >> 2] = data & 0x3F3F3F3F
        elif address == ADDRESS_CONTROL:
            self.control = data & 1
        elif address == ADDRESS_DOWN_TIMEOUT:
            self.down_timeout = data & 0xFFFF
        elif address == ADDRESS_STALL_TIMEOUT:
            self.stall_timeout = data & 0xFFFF

    def cap(self, port, kind):
        return (self.caps[port] >> (8 * kind)) & 0x3F

    def min_reserved(self, port):
        return (self.caps[port] >> 24) & 0x3F

    def calendar_input(self, slot, output):
        field_value = (self.calendar[slot % SLOTS] >> (4 * output)) & 0xF
        return field_value & 7 if field_value & 8 else None


# ----------------------------------------------------------------------------
# Cells and packets inside the fabric
# ----------------------------------------------------------------------------
class Flow:
    """One packet as the ingress sees it."""

    def __init__(self, packet, destinations, kind, strip):
        self.packet = packet
        self.destinations = destinations
        self.kind = kind
        self.strip = strip
        self.forwarded = packet.words - (1 if strip else 0)
        self.cells = []
        self.cut = False
        self.first_word_time = None


class Cell:
    def __init__(self, flow, index):
        self.flow = flow
        self.index = index
        self.first = index == 0
        self.last = index == (flow.forwarded - 1) // WORDS_PER_CELL
        self.length = min(WORDS_PER_CELL, flow.forwarded - index * WORDS_PER_CELL)
        self.word_times = []


# ----------------------------------------------------------------------------
# Sender (rx neighbour)
# ----------------------------------------------------------------------------
class Sender:
    def __init__(self, port):
        self.port = port
        self.queue = deque()
        self.credits = 0
        self.pending_credit = 0
        self.packet = None
        self.word = 0
        self.idle = 0
        self.pause = 0
        self.stray_done = False
        self.follow_at_once = False
        self.overrun_wait = 0
        self.credit_wait = 0
        self.longest_credit_wait = 0
        self.blocked = False
        self.down = 0

    def busy(self):
        return (self.packet is not None or bool(self.queue)) and not self.blocked

    def step(self):
        """Returns (packet, word index, stray) or None."""
        self.credits += self.pending_credit
        self.pending_credit = 0
        self.blocked = False
        if self.packet is None:
            if not self.queue:
                return None
            if self.queue[0].gap > self.idle and not self.follow_at_once:
                self.idle += 1
                return None
            self.packet = self.queue.popleft()
            self.word = 0
            self.pause = 0
            self.stray_done = False
            self.overrun_wait = 0
            self.follow_at_once = False
        packet = self.packet
        if packet.fault == FAULT_DOWN and self.word == packet.fault_word:
            self.down = packet.fault_length
            self.packet = None
            self.idle = 0
            return None
        if packet.fault == FAULT_STRAY and not self.stray_done:
            self.stray_done = True
            return (packet, -1, True)
        if packet.fault == FAULT_PAUSE and self.word == packet.fault_word and self.pause < packet.fault_length:
            self.pause += 1
            return None
        if (packet.fault == FAULT_STALL and self.word % WORDS_PER_CELL == 0 and self.credits > 0
                and 0 < self.pause + self.credit_wait and self.pause < packet.fault_length):
            self.credit_wait = 0
            self.pause += 1
            return None
        if self.word % WORDS_PER_CELL == 0:
            if packet.fault == FAULT_OVERRUN and self.word == 0:
                if self.credits > 0:
                    raise RuntimeError("overrun packet found a credit")
                if self.overrun_wait < packet.fault_length:
                    self.overrun_wait += 1
                    self.blocked = True
                    return None
            elif self.credits == 0:
                self.blocked = True
                self.credit_wait += 1
                self.longest_credit_wait = max(self.longest_credit_wait, self.credit_wait)
                return None
            else:
                self.credits -= 1
            self.credit_wait = 0
        result = (packet, self.word, False)
        self.word += 1
        if packet.fault == FAULT_CUT and self.word == packet.fault_word:
            self.packet = None
            self.idle = 0
            self.follow_at_once = True
        elif self.word == packet.words:
            self.packet = None
            self.idle = 0
        return result


# ----------------------------------------------------------------------------
# Ingress
# ----------------------------------------------------------------------------
class Ingress:
    """Link receiver, cell formation, 17 queues and the credit rule."""

    MULTICAST_QUEUE = 2 * PORTS

    def __init__(self, port, model):
        self.port = port
        self.model = model
        self.queues = [deque() for _ in range(2 * PORTS + 1)]
        self.free = CELLS
        self.outstanding = 0
        self.flow = None
        self.building = None
        self.link_cells = 0
        self.words = 0
        self.last_word_time = 0
        self.stall = 0
        self.due = False
        self.dropping = False
        self.oldest_reserved = deque()
        self.counters = dict.fromkeys(COUNTER_NAMES[:6], 0)

    @staticmethod
    def queue_id(kind, output):
        if kind == KIND_MULTICAST:
            return Ingress.MULTICAST_QUEUE
        return kind * PORTS + output

    # Credit rule
    def issue_credit(self):
        if self.free - self.outstanding > 0:
            self.outstanding += 1
            return True
        return False

    # Link receiver
    def receive(self, time, item):
        packet, word, stray = item
        if stray:
            self.counters["rx_link_error"] += 1
            return
        if word == 0:
            self.start(time, packet)
            return
        if self.dropping:
            if word % WORDS_PER_CELL == 0:
                self.outstanding = max(0, self.outstanding - 1)
            return
        if self.flow is None:
            self.counters["rx_link_error"] += 1
            return
        if word % WORDS_PER_CELL == 0:
            if self.outstanding == 0:
                self.counters["rx_link_error"] += 1
                self.cut()
                return
            self.outstanding -= 1
            self.free -= 1
            self.link_cells += 1
            self.due = False
        elif time != self.last_word_time + 1:
            self.counters["rx_link_error"] += 1
            self.cut()
            return
        elif word % WORDS_PER_CELL == 2:
            self.due = self.outstanding > 0
        self.last_word_time = time
        self.words += 1
        flow = self.flow
        self.forward(time, word - (1 if flow.strip else 0))

    def start(self, time, packet):
        registers = self.model.registers
        if self.flow is not None:
            self.counters["rx_link_error"] += 1
            self.cut()
        self.dropping = False
        if self.outstanding == 0:
            self.counters["rx_link_error"] += 1
            self.dropping = True
            return
        self.outstanding -= 1
        entry = registers.table[packet.stream]
        strip = bool(entry >> 9 & 1)
        bitmap = entry & registers.zone[self.port] & 0xFF
        destinations = bitmap & ~self.model.down_mask()
        if bitmap == 0 or packet.words - int(strip) == 0:
            self.counters["rx_drop_filter"] += 1
            self.dropping = True
            return
        if destinations == 0:
            self.counters["rx_drop_down"] += 1
            self.dropping = True
            return
        if popcount(destinations) > 1:
            kind = KIND_MULTICAST
        else:
            kind = KIND_RESERVED if entry >> 8 & 1 else KIND_BEST_EFFORT
        self.free -= 1
        self.flow = Flow(packet, destinations, kind, strip)
        self.link_cells = 1
        self.words = 1
        self.last_word_time = time
        self.due = False
        self.building = None
        self.model.flows.append(self.flow)
        if not strip:
            self.forward(time, 0)

    def forward(self, time, index):
        flow = self.flow
        registers = self.model.registers
        if index % WORDS_PER_CELL == 0:
            cell = Cell(flow, index // WORDS_PER_CELL)
            output = (flow.destinations & -flow.destinations).bit_length() - 1
            queue = self.queue_id(flow.kind, output)
            deficit = sum(max(0, registers.min_reserved(self.port) - len(self.queues[o]))
                          for o in range(PORTS))
            holding = sum(len(q) for q in self.queues) + self.model.in_flight(self.port)
            admitted = len(self.queues[queue]) < registers.cap(self.port, flow.kind)
            if flow.kind != KIND_RESERVED and CELLS - holding <= deficit:
                admitted = False
            if not admitted:
                self.counters["rx_drop_cap"] += 1
                if cell.first:
                    self.free += self.link_cells
                    self.flow = None
                    self.dropping = True
                else:
                    self.cut()
                return
            if cell.first:
                self.counters["rx_packet"] += 1
                flow.first_word_time = time
                if flow.kind == KIND_RESERVED:
                    self.oldest_reserved.append(output)
            flow.cells.append(cell)
            self.queues[queue].append(cell)
            self.building = cell
        self.building.word_times.append(time)
        if index + 1 == flow.forwarded:
            self.free += self.link_cells - len(flow.cells)
            self.flow = None
            self.building = None

    def cut(self):
        flow = self.flow
        self.counters["rx_truncated"] += 1
        flow.cut = True
        for queue in self.queues:
            for cell in [c for c in queue if c.flow is flow]:
                queue.remove(cell)
                self.free += 1
        self.free += self.link_cells - len(flow.cells)
        self.model.abort(self.port, flow)
        self.flow = None
        self.building = None
        self.dropping = True

    def link_down(self):
        """The receiver forgets its credits and cuts an open packet."""
        if self.flow is not None:
            self.cut()
        self.outstanding = 0
        self.dropping = False

    def pause_check(self, time):
        """A pause after a link cell is a gap for a bound sender of a stripped
        packet whose strip bit is known. Any other pause leaves the head to
        wait for the next link cell."""
        if self.flow is None or time != self.last_word_time + 1:
            return
        if self.flow.strip and self.due and not self.flow.packet.late_lookup:
            self.counters["rx_link_error"] += 1
            self.cut()
        else:
            self.due = False

    # Only cycles with a credit outstanding count, so a sender that waits
    # for a credit is never cut
    def stall_check(self, time):
        limit = self.model.registers.stall_timeout
        if self.flow is None or time == self.last_word_time or not self.outstanding:
            self.stall = 0
            return
        self.stall += 1
        if limit and self.stall >= limit:
            self.cut()

    # Down outputs
    def lose_cell(self, queue, cell):
        queue.remove(cell)
        self.free += 1
        self.counters["rx_drop_down"] += 1
        flow = cell.flow
        if flow.cut:
            return
        flow.cut = True
        self.counters["rx_truncated"] += 1
        self.model.abort(self.port, flow)
        if flow is self.flow:
            self.free += self.link_cells - len(flow.cells)
            self.flow = None
            self.building = None
            self.dropping = True

    def drop_down(self, down):
        for output in range(PORTS):
            if not down >> output & 1:
                continue
            for kind in (KIND_RESERVED, KIND_BEST_EFFORT):
                queue = self.queues[self.queue_id(kind, output)]
                while queue:
                    self.lose_cell(queue, queue[0])
        queue = self.queues[self.MULTICAST_QUEUE]
        for cell in [c for c in queue if c.flow.destinations & ~down == 0]:
            self.lose_cell(queue, cell)

    # Requests
    def eligible(self, cell, slot_start):
        times = list(cell.word_times)
        if not times:
            return False

        # The last word of a stripped cell is the first word of the next link
        # cell, or the packet's eop. A sender that holds no credit may pause
        # before the next link cell, so the cell then waits until that word has
        # arrived. So does a first cell that was filed too late to judge a
        # pause after its link cell.
        if cell.flow.strip:
            paused = any(b != a + 1 for a, b in zip(times, times[1:]))
            while len(times) < cell.length:
                if cell.flow is not self.flow:
                    return False
                late = cell.first and cell.flow.packet.late_lookup
                if len(times) == WORDS_PER_CELL - 1 and (not self.due or late):
                    return False
                times.append(times[-1] + 1)
            if paused:
                return slot_start >= max(times[0] + STRIP_DELAY, times[-1] + ARRIVAL_DELAY)
            return slot_start >= times[0] + STRIP_DELAY

        # Words of one link cell come one per cycle
        while len(times) < cell.length:
            if cell.flow is not self.flow:
                return False
            times.append(times[-1] + 1)
        latest = max(t - w / 2 for w, t in enumerate(times))
        return slot_start >= latest + ELIGIBLE_DELAY - 3.5

    def heads(self, slot_start):
        return [(index, queue[0]) for index, queue in enumerate(self.queues)
                if queue and self.eligible(queue[0], slot_start)]

    def dequeue(self, queue_index):
        cell = self.queues[queue_index].popleft()
        if cell.first and queue_index < PORTS and queue_index in self.oldest_reserved:
            self.oldest_reserved.remove(queue_index)
        return cell


# ----------------------------------------------------------------------------
# Egress and receiver (tx neighbour)
# ----------------------------------------------------------------------------
class Egress:
    def __init__(self, port, depth):
        self.port = port
        self.depth = depth
        self.buffer = deque()
        self.credits = 0
        self.charged = 0
        self.pending_credit = 0
        self.cell_words = 0
        self.open_flow = None
        self.close_flows = []
        self.truncated_flows = []
        self.no_credit_time = 0
        self.down = False
        self.committed = 0
        self.counters = {"tx_packet": 0, "tx_truncated": 0}

    def ready(self, now, slot_start):
        if self.down or self.credits - self.charged < 1:
            return False
        drain = max(0, slot_start + TX_DELAY - now)
        return max(0, self.committed - drain) <= self.depth


class Receiver:
    def __init__(self, port, capacity=8):
        self.port = port
        self.capacity = capacity
        self.promised = 0
        self.budget = None
        self.cells = 0
        self.packets = 0
        self.cell_times = []

    def issue(self):
        if self.promised < self.capacity and self.budget != 0:
            self.promised += 1
            if self.budget is not None:
                self.budget -= 1
            return True
        return False


# ----------------------------------------------------------------------------
# Fabric
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, depth=8):
        self.depth = depth
        self.registers = Registers()
        self.time = 0
        self.flows = []
        self.senders = [Sender(p) for p in range(PORTS)]
        self.ingresses = [Ingress(p, self) for p in range(PORTS)]
        self.egresses = [Egress(p, depth) for p in range(PORTS)]
        self.receivers = [Receiver(p) for p in range(PORTS)]
        self.owner = [None] * PORTS
        self.release_slot = [None] * PORTS
        self.token = 0
        self.diagonal = 0
        self.owed = [[0] * PORTS for _ in range(PORTS)]
        self.selected = 0
        self.continued_last = [0] * PORTS
        self.refused = 0
        self.refused_input = None
        self.refused_again = False
        self.turn_pointer = [0] * PORTS
        self.turn_spent = [False] * PORTS
        self.grants = {}
        self.latencies = []
        self.activity = 0

    def down_mask(self):
        return sum(1 << o for o, egress in enumerate(self.egresses) if egress.down)

    def in_flight(self, port):
        return sum(1 for grants in self.grants.values() for g in grants if g[0] == port)

    def abort(self, port, flow):
        for output in range(PORTS):
            owner = self.owner[output]
            if owner is not None and owner[2] is flow:
                self.owner[output] = None
                self.release_slot[output] = None
                self.egresses[output].close_flows.append(flow)

    # Match for one slot from the state at the end of the slot before
    def match(self, slot):
        now = self.time
        slot_start = slot * SLOT_CYCLES
        registers = self.registers
        for output in range(PORTS):
            if self.release_slot[output] is not None and self.release_slot[output] < slot - 1:
                self.owner[output] = None
                self.release_slot[output] = None
        heads = [self.ingresses[i].heads(slot_start) for i in range(PORTS)]
        ready = [self.egresses[o].ready(now, slot_start) for o in range(PORTS)]
        taken_output = [False] * PORTS
        taken_input = [False] * PORTS
        grants = []

        def outputs_of(queue_index, cell):
            if queue_index == Ingress.MULTICAST_QUEUE:
                return [o for o in range(PORTS) if cell.flow.destinations >> o & 1 and not self.egresses[o].down]
            return [queue_index % PORTS]

        def free_for(output, inp, cell):
            owner = self.owner[output]
            if cell.first:
                return owner is None
            return owner is not None and owner[0] == inp and owner[2] is cell.flow and self.release_slot[output] is None

        def can_take(inp, queue_index, cell):
            outputs = outputs_of(queue_index, cell)
            if not outputs:
                return None
            for output in outputs:
                if taken_output[output] or not ready[output] or not free_for(output, inp, cell):
                    return None
            return outputs

        def grant(inp, queue_index, cell, outputs):
            for output in outputs:
                taken_output[output] = True
            taken_input[inp] = True
            grants.append((inp, queue_index, cell, outputs))

        # Reservations of this slot. An output with owed reservations is
        # reserved for its lowest owed input, in place of the calendar
        # entry.
        enabled = bool(registers.control & 1)
        named = [registers.calendar_input(slot, o) if enabled else None for o in range(PORTS)]
        following = [registers.calendar_input(slot + 1, o) if enabled else None for o in range(PORTS)]
        owed_any = [enabled and any(count > 0 for count in self.owed[o]) for o in range(PORTS)]
        holder = [None] * PORTS
        for output in range(PORTS):
            if owed_any[output]:
                holder[output] = min(inp for inp in range(PORTS) if self.owed[output][inp] > 0)
            else:
                holder[output] = named[output]
        reserved_now = [sum(1 << o for o in range(PORTS) if holder[o] == inp) for inp in range(PORTS)]
        reserved_outputs = [0] * PORTS
        reserved_take = [False] * PORTS

        # Reserved stage. A holder refused in the last two matches keeps the
        # calendar entries of its outputs from starting packets here. Owed
        # reservations are served ahead of it.
        def refused_for(inp, cell, outputs):
            return (cell.first and inp != self.refused_input and self.refused_again
                    and any(self.refused >> o & 1 and not owed_any[o] for o in outputs))

        for inp in range(PORTS):
            if not reserved_now[inp] or taken_input[inp]:
                continue
            choice = None
            for queue_index, cell in heads[inp]:
                if queue_index == Ingress.MULTICAST_QUEUE and cell.first:
                    live = sum(1 << o for o in outputs_of(queue_index, cell))
                    outputs = can_take(inp, queue_index, cell)
                    if live and live & ~reserved_now[inp] == 0 and outputs and not refused_for(inp, cell, outputs):
                        choice = (queue_index, cell, outputs)
            if choice is None:
                candidates = []
                for q, c in heads[inp]:
                    if q < PORTS and reserved_now[inp] >> q & 1:
                        outputs = can_take(inp, q, c)
                        if outputs is not None and not refused_for(inp, c, outputs):
                            candidates.append((q, c, outputs))
                oldest = [q for q in self.ingresses[inp].oldest_reserved if reserved_now[inp] >> q & 1]
                preferred = [x for x in candidates if oldest and x[0] == oldest[0]]
                if preferred:
                    choice = preferred[0]
                elif candidates:
                    choice = min(candidates, key=lambda x: x[0])
            if choice is not None:
                grant(inp, choice[0], choice[1], choice[2])
                reserved_take[inp] = True
                for output in choice[2]:
                    reserved_outputs[inp] |= 1 << output

        # Continuation cells of open packets
        continued = [0] * PORTS
        for inp in range(PORTS):
            for queue_index, cell in heads[inp]:
                if not taken_input[inp] and not cell.first:
                    outputs = can_take(inp, queue_index, cell)
                    if outputs is not None:
                        grant(inp, queue_index, cell, outputs)
                        if queue_index < PORTS or queue_index == Ingress.MULTICAST_QUEUE:
                            continued[inp] = sum(1 << o for o in outputs)

        # Heads that a reservation can serve, requested in this match
        def reserved_head(inp, output):
            return any(q == output and c.first for q, c in heads[inp])

        def multicast_set(inp):
            for q, c in heads[inp]:
                if q == Ingress.MULTICAST_QUEUE and c.first:
                    return sum(1 << o for o in range(PORTS)
                               if c.flow.destinations >> o & 1 and not self.egresses[o].down)
            return 0

        # An output is held for the input reserved in the next slot when
        # that reservation can serve its head, and closed to new packets
        # outside the reserved stage while it has owed reservations.
        held = [False] * PORTS
        for output in range(PORTS):
            owner = following[output]
            if owner is None:
                continue
            live = multicast_set(owner)
            after = sum(1 << o for o in range(PORTS) if following[o] == owner)
            if reserved_head(owner, output) or (live >> output & 1 and live & ~after == 0):
                held[output] = True

        def closed(output, inp):
            return owed_any[output] or (held[output] and following[output] != inp)

        # Multicast token stage. A holder refused in the last match claims
        # past hold-offs and owed closures.
        blocked = 0
        refused, refused_input, refused_again = 0, None, False
        for step in range(PORTS):
            inp = (self.token + step) % PORTS
            multicast = [(q, c) for q, c in heads[inp] if q == Ingress.MULTICAST_QUEUE and c.first]
            if taken_input[inp] or not multicast:
                continue
            queue_index, cell = multicast[0]
            outputs = can_take(inp, queue_index, cell)
            relaxed = self.refused and inp == self.refused_input
            if outputs is not None and (relaxed or not any(closed(o, inp) for o in outputs)):
                grant(inp, queue_index, cell, outputs)
                self.token = (inp + 1) % PORTS
                blocked = sum(1 << o for o in outputs)
            else:
                blocked = cell.flow.destinations
                refused = sum(1 << o for o in outputs_of(queue_index, cell))
                refused_input = inp
                refused_again = bool(relaxed)
            break
        self.refused, self.refused_input, self.refused_again = refused, refused_input, refused_again

        # Wavefront over unicast heads. An output sees an input's request
        # only when that input has waited longer for its turn than every
        # input that requests the output later in the wave.
        requests = {}
        for inp in range(PORTS):
            for queue_index, cell in heads[inp]:
                if queue_index == Ingress.MULTICAST_QUEUE or not cell.first:
                    continue
                output = queue_index % PORTS
                if taken_input[inp] or blocked >> output & 1 or closed(output, inp):
                    continue
                if (inp, output) not in requests or queue_index < requests[(inp, output)][0]:
                    requests[(inp, output)] = (queue_index, cell)

        # An output whose first input in turn is served by an earlier stage
        # starts no packet in the wavefront, once between its wavefront
        # grants, so that input keeps its turn.
        turn_hold = [False] * PORTS
        for output in range(PORTS):
            first = self.turn_pointer[output]
            open_ = (self.owner[output] is None and ready[output] and not owed_any[output]
                     and not blocked >> output & 1)
            wants = any(q % PORTS == output and q < Ingress.MULTICAST_QUEUE and c.first for q, c in heads[first])
            if (open_ and wants and taken_input[first] and not self.turn_spent[output]
                    and not (held[output] and following[output] != first)):
                turn_hold[output] = True
        considered = {}
        for output in range(PORTS):
            rank = {inp: (inp - self.turn_pointer[output]) % PORTS for inp in range(PORTS)}
            step = {inp: (output - self.diagonal - inp) % PORTS for inp in range(PORTS)}
            available = [inp for (inp, o) in requests if o == output]
            considered[output] = {inp for inp in available
                                  if not any(step[k] > step[inp] and rank[k] < rank[inp] for k in available)}
        wave_granted = {}
        for wave in range(PORTS):
            for inp in range(PORTS):
                output = (inp + self.diagonal + wave) % PORTS
                request = requests.get((inp, output))
                if request is None or taken_input[inp] or taken_output[output] or turn_hold[output]:
                    continue
                if inp not in considered[output]:
                    continue
                outputs = can_take(inp, request[0], request[1])
                if outputs is not None:
                    grant(inp, request[0], request[1], outputs)
                    wave_granted[inp] = output

        # The turn passes to the input after the one granted, except on an
        # output held for the next slot's reservation
        for inp, output in wave_granted.items():
            if not held[output]:
                self.turn_pointer[output] = (inp + 1) % PORTS
        granted_outputs = set(wave_granted.values())
        for output in range(PORTS):
            self.turn_spent[output] = turn_hold[output] or (self.turn_spent[output] and output not in granted_outputs)
        self.diagonal = (self.diagonal + 1) % PORTS

        # Owed reservations, as the match leaves them
        def holds(inp, output):
            owner = self.owner[output]
            return owner is not None and owner[0] == inp and owner[1] != PORTS + output

        def waits(inp, output):
            live = multicast_set(inp)
            owed_or_named = sum(1 << o for o in range(PORTS) if self.owed[o][inp] > 0 or named[o] == inp)
            return (reserved_head(inp, output) or holds(inp, output)
                    or bool(live >> output & 1 and live & ~owed_or_named == 0))

        def requested(inp, output):
            return (reserved_head(inp, output) or bool(multicast_set(inp) >> output & 1)
                    or any(not c.first and output in outputs_of(q, c) for q, c in heads[inp]))

        waiting = [[waits(inp, output) for output in range(PORTS)] for inp in range(PORTS)]
        for output in range(PORTS):
            if not enabled or self.egresses[output].down:
                self.owed[output] = [0] * PORTS
                continue
            owed = owed_any[output]
            pick = holder[output] if owed else None
            entry = named[output]
            continues = (entry is not None and holds(entry, output)
                         and any(not c.first and output in outputs_of(q, c) for q, c in heads[entry]))
            used = continues or any(g[0] == entry and output in g[3] for g in grants)
            gain = (entry is not None and waiting[entry][output] and not used and requested(entry, output)
                    and ((owed and pick != entry) or not reserved_take[entry]))
            pay = owed and bool(reserved_outputs[pick] >> output & 1) and entry != pick
            counts = [self.owed[output][inp] if waiting[inp][output] else min(self.owed[output][inp], 0) if owed else 0
                      for inp in range(PORTS)]
            if gain:
                counts[entry] = min(counts[entry] + 1, OWED_LIMIT)
            idle = ready[output] and not self.selected >> output & 1
            for inp in range(PORTS):
                crossing = (continued[inp] | self.continued_last[inp]) >> output & 1
                charged = gain and entry != inp and (crossing or (idle and holds(inp, output)))
                if pay and inp == pick and counts[inp] > 0:
                    counts[inp] -= 1
                elif charged:
                    counts[inp] = max(counts[inp] - 1, -OWED_LIMIT)
            self.owed[output] = counts
        self.selected = sum(1 << o for g in grants for o in g[3])
        self.continued_last = continued

        for inp, queue_index, cell, outputs in grants:
            self.ingresses[inp].dequeue(queue_index)
            for output in outputs:
                egress = self.egresses[output]
                egress.charged += 1
                egress.committed += cell.length
                if cell.first:
                    self.owner[output] = (inp, queue_index, cell.flow)
                if cell.last:
                    self.release_slot[output] = slot
            self.grants.setdefault(slot, []).append((inp, cell, outputs))

    # Crossing: words land in the egress, the ingress cell is freed
    def cross(self, slot):
        slot_start = slot * SLOT_CYCLES
        for inp, cell, outputs in self.grants.pop(slot, []):
            for output in outputs:
                egress = self.egresses[output]
                for word in range(cell.length):
                    deadline = slot_start + word / 2 - (ELIGIBLE_DELAY - 3.5) + 1
                    egress.buffer.append((slot_start + TX_DELAY + word // 2, cell, word, deadline))
            self.ingresses[inp].free += 1

    def transmit(self, output):
        egress = self.egresses[output]
        receiver = self.receivers[output]
        flow = egress.open_flow
        head = egress.buffer[0] if egress.buffer else None
        if flow is not None and flow in egress.close_flows and (head is None or head[1].flow is not flow):
            if not self.start_cell(egress, receiver):
                return
            egress.close_flows.remove(flow)
            egress.counters["tx_packet"] += 1
            receiver.packets += 1
            egress.open_flow = None
            egress.cell_words = 0
            self.activity = self.time
            return
        if head is not None and head[1].flow in egress.truncated_flows:
            egress.buffer.popleft()
            egress.committed -= 1
            return
        if head is None or head[0] > self.time:
            return
        _, cell, word, deadline = head
        if not self.start_cell(egress, receiver):
            return
        egress.buffer.popleft()
        egress.committed -= 1
        self.activity = self.time
        flow = cell.flow
        index = cell.index * WORDS_PER_CELL + word
        if index == 0:
            egress.open_flow = flow
            if flow.packet.measure and flow.first_word_time is not None:
                self.latencies.append(self.time - flow.first_word_time)
        egress.cell_words = (egress.cell_words + 1) % WORDS_PER_CELL
        written = word < len(cell.word_times) and cell.word_times[word] <= deadline
        last = index + 1 == flow.forwarded
        if not written:
            egress.counters["tx_truncated"] += 1
            egress.truncated_flows.append(flow)
            last = True
        if last:
            egress.cell_words = 0
            egress.open_flow = None
            if flow in egress.close_flows:
                egress.close_flows.remove(flow)
            egress.counters["tx_packet"] += 1
            receiver.packets += 1

    def start_cell(self, egress, receiver):
        if egress.cell_words:
            return True
        if egress.credits < 1:
            return False
        egress.credits -= 1
        egress.charged = max(0, egress.charged - 1)
        receiver.promised -= 1
        receiver.cells += 1
        receiver.cell_times.append(self.time)
        return True

    # One clk_div4 cycle
    def cycle(self):
        now = self.time
        if now % SLOT_CYCLES == SLOT_CYCLES - 1:
            self.match(now // SLOT_CYCLES + 1)
        if now % SLOT_CYCLES == 0:
            self.cross(now // SLOT_CYCLES)

        for port in range(PORTS):
            sender = self.senders[port]
            ingress = self.ingresses[port]
            if sender.down:
                sender.down -= 1
                sender.credits = 0
                sender.pending_credit = 0
                ingress.link_down()
                continue
            item = sender.step()
            if sender.down:
                ingress.link_down()
                continue
            if item is not None:
                self.activity = now
                ingress.receive(now, item)
            else:
                ingress.pause_check(now)
            ingress.stall_check(now)
            if ingress.issue_credit():
                sender.pending_credit += 1

        for output in range(PORTS):
            egress = self.egresses[output]
            receiver = self.receivers[output]
            if egress.pending_credit:
                egress.credits += egress.pending_credit
                egress.pending_credit = 0
                egress.no_credit_time = 0
                egress.down = False
            self.transmit(output)
            if egress.credits == 0:
                egress.no_credit_time += 1
                timeout = self.registers.down_timeout
                if timeout and egress.no_credit_time >= timeout:
                    egress.down = True
            if receiver.issue():
                egress.pending_credit += 1
                self.activity = now

        down = self.down_mask()
        if down:
            for ingress in self.ingresses:
                ingress.drop_down(down)
        self.time += 1

    # Phases
    def run_phase(self, phase, limit=100000):
        if phase.reset_before:
            self.registers.reset()
        for address, data in phase.writes:
            self.registers.write(address, data)
        for output, budget in phase.budgets.items():
            self.receivers[output].budget = budget
        for packet in phase.packets:
            self.senders[packet.input].queue.append(packet)
        for address, data in phase.mid_writes:
            self.registers.write(address, data)
        start = self.time
        cells = [r.cells for r in self.receivers]
        packets = [r.packets for r in self.receivers]
        times = [len(r.cell_times) for r in self.receivers]
        latencies = len(self.latencies)
        self.activity = self.time
        while self.time - start < limit:
            self.cycle()
            withheld = any(receiver.budget == 0 for receiver in self.receivers)
            settled = not any(sender.busy() or (sender.blocked and not withheld) for sender in self.senders)
            if settled and self.time - self.activity >= phase.quiet:
                break
        else:
            raise RuntimeError(f"phase {phase.name} did not settle")
        return {
            "cells": [r.cells - c for r, c in zip(self.receivers, cells)],
            "packets": [r.packets - p for r, p in zip(self.receivers, packets)],
            "cell_times": [r.cell_times[t:] for r, t in zip(self.receivers, times)],
            "latencies": self.latencies[latencies:],
            "cycles": self.time - start,
            "longest_credit_wait": [s.longest_credit_wait for s in self.senders],
        }

    def counters(self):
        table = []
        for port in range(PORTS):
            row = dict(self.ingresses[port].counters)
            row.update(self.egresses[port].counters)
            table.append(row)
        return table


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def cell_interval(cell_times, skip=2):
    """Worst output's mean clk_div4 cycles per cell, after `skip` warm-up cells."""
    worst = 0.0
    for times in cell_times:
        if len(times) < skip + 2:
            continue
        worst = max(worst, (times[-1] - times[skip]) / (len(times) - 1 - skip))
    return worst


def reserved_latency_bound(spacing=1, strip=False):
    """Worst first-word latency of a reserved cell without contention.

    An unstripped cell is eligible ELIGIBLE_DELAY cycles after its first word,
    and a stripped cell, whose sender holds a credit for the next link cell,
    STRIP_DELAY cycles after its first forwarded word. The cell then waits for
    the next slot that is reserved for it or free (`spacing` slots apart at
    most, the first of them up to 3 cycles away) and reaches the tx pins
    TX_DELAY + OUTPUT_REGISTER cycles after that slot starts, which gives the
    12 and 11 cycles of the specification's budget.
    """
    wait = SLOT_CYCLES * spacing - 1
    eligible = STRIP_DELAY if strip else ELIGIBLE_DELAY
    return eligible + wait + TX_DELAY + OUTPUT_REGISTER
