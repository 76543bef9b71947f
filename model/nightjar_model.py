"""Transaction-level reference model of Nightjar-OAM."""

import enum
from collections import deque
from dataclasses import dataclass, field

SLICES = 8
CIRCUITS = 512
PROFILES = 8
NUM_COUNTERS = 6

SEQ_MOD = 1 << 16
GAP_MAX = 255
LATE_MAX = 256
RUN_MAX = 127
RUN_LIMIT_MIN = 1
RUN_LIMIT_MAX = 127
COUNTER_MAX = (1 << 32) - 1
AGING_MIN = 3072
AGING_MAX = (1 << 24) - 1

SLICE_FIFO_DEPTH = 8
CROSSING_DEPTH = 2
TOP_FIFO_DEPTH = 32
SUMMARY_WORDS = 16

ID_VALUE = 0x4E4A4F41
M_RDI_CODE = 0b10

STATUS_LOS = 1 << 0
STATUS_AIS = 1 << 1
STATUS_RDI = 1 << 2
STATUS_LOF = 1 << 3

RX_PACKETS = 0
RX_OCTETS = 1
LOST_PACKETS = 2
LATE_PACKETS = 3
MALFORMED_PACKETS = 4
RESYNCS = 5

OKAY = "OKAY"
SLVERR = "SLVERR"

# Top register offsets
REG_ID = 0x00000
REG_STATUS = 0x00004
REG_IRQ_STATUS = 0x00008
REG_IRQ_ENABLE = 0x0000C
REG_EVENT = 0x00010
REG_ALARM_DROPS = 0x00014
REG_PROFILE = 0x00040
REG_AGING = 0x00060

IRQ_EVENT = 1 << 0
IRQ_OVERFLOW = 1 << 1
IRQ_ALARM_DROP = 1 << 2

# Circuit word numbers and slice register offsets
WORD_RX = 0
WORD_TX = 1
WORD_COUNTER = 8
SLICE_REG_BIT = 1 << 15
REG_SUMMARY = 0x0000
REG_SLICE_STATUS = 0x0040


class Verdict(enum.Enum):
    IN_ORDER = "in order"
    GAP = "gap"
    LATE = "late"
    STRAY = "stray"
    MALFORMED = "malformed"


PLAYED = (Verdict.IN_ORDER, Verdict.GAP, Verdict.STRAY)


def classify(expected, seq, malformed=False):
    """Return the verdict of a descriptor and its gap (0 unless a gap)."""
    if malformed:
        return Verdict.MALFORMED, 0
    ahead = (seq - expected) % SEQ_MOD
    behind = (expected - seq) % SEQ_MOD
    if ahead == 0:
        return Verdict.IN_ORDER, 0
    if ahead <= GAP_MAX:
        return Verdict.GAP, ahead
    if behind <= LATE_MAX:
        return Verdict.LATE, 0
    return Verdict.STRAY, 0


def run_increment(run):
    return min(run + 1, RUN_MAX)


def counter_add(value, amount):
    return min(value + amount, COUNTER_MAX)


@dataclass
class Descriptor:
    circuit: int
    seq: int
    l: bool = False
    r: bool = False
    m: int = 0
    malformed: bool = False
    length: int = 64

    def pack(self):
        return (
            (self.circuit & 0x1FF)
            | (self.seq & 0xFFFF) << 9
            | int(self.l) << 25
            | int(self.r) << 26
            | (self.m & 3) << 27
            | int(self.malformed) << 29
            | (self.length & 0x3FFF) << 30
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            circuit=word & 0x1FF,
            seq=(word >> 9) & 0xFFFF,
            l=bool(word >> 25 & 1),
            r=bool(word >> 26 & 1),
            m=(word >> 27) & 3,
            malformed=bool(word >> 29 & 1),
            length=(word >> 30) & 0x3FFF,
        )


@dataclass
class Command:
    circuit: int
    ais: bool
    rdi: bool
    discard: bool = False
    scan: bool = False

    def pack(self):
        return (
            (self.circuit & 0x1FF)
            | int(self.ais) << 9
            | int(self.rdi) << 10
            | int(self.discard) << 11
            | int(self.scan) << 12
        )


@dataclass
class Event:
    slice: int
    circuit: int
    lops: bool
    l: bool
    r: bool
    m_rdi: bool
    fr_status: int
    lops_chg: bool = False
    rx_chg: bool = False
    fr_chg: bool = False

    def word(self):
        return (
            (self.circuit & 0x1FF)
            | (self.slice & 7) << 9
            | int(self.lops) << 12
            | int(self.l) << 13
            | int(self.r) << 14
            | int(self.m_rdi) << 15
            | (self.fr_status & 0xF) << 16
            | int(self.lops_chg) << 20
            | int(self.rx_chg) << 21
            | int(self.fr_chg) << 22
            | 1 << 31
        )


@dataclass
class RxState:
    expected: int = 0
    enable: bool = False
    profile: int = 0
    lops: bool = False
    idle: bool = False
    l: bool = False
    r: bool = False
    m_rdi: bool = False
    run: int = 0

    def pack(self):
        return (
            (self.expected & 0xFFFF)
            | int(self.enable) << 16
            | (self.profile & 7) << 17
            | int(self.lops) << 20
            | int(self.idle) << 21
            | int(self.l) << 22
            | int(self.r) << 23
            | int(self.m_rdi) << 24
            | (self.run & 0x7F) << 25
        )

    def command(self, circuit, discard=False, scan=False):
        return Command(
            circuit=circuit,
            ais=self.l or self.lops,
            rdi=self.r or self.m_rdi,
            discard=discard,
            scan=scan,
        )


@dataclass
class TxState:
    seq: int = 0
    status: int = 0

    def pack(self):
        return (self.seq & 0xFFFF) | (self.status & 0xF) << 16


@dataclass
class Profile:
    entry: int = 8
    exit: int = 8


@dataclass
class Slice:
    index: int
    rx: list = field(default_factory=lambda: [RxState() for _ in range(CIRCUITS)])
    tx: list = field(default_factory=lambda: [TxState() for _ in range(CIRCUITS)])
    counters: list = field(
        default_factory=lambda: [[0] * NUM_COUNTERS for _ in range(CIRCUITS)]
    )
    events: deque = field(default_factory=deque)
    changed: int = 0
    alarm_hold_overflow: bool = False
    pending_ticks: int = 0
    pass_ticks: int = 0


class NightjarModel:
    def __init__(self, auto_collect=True):
        self.auto_collect = auto_collect
        self.host_profiles = [Profile() for _ in range(PROFILES)]
        self.host_aging = [0] * PROFILES
        self.irq_enable = 0
        self.alarm_drop_flag = False
        self.alarm_drops = 0
        self.host_in_reset = False
        self.crossing = deque()
        self.crossing_held = False
        self.reset_core()

    # Resets

    def reset_core(self, initialize=True):
        """Core reset. With initialize=False the slices stay in their
        initialization until end_initialization."""
        self.slices = [Slice(index) for index in range(SLICES)]
        self.top_events = deque()
        self.collect_next = 0
        self.aging_phase = [0] * PROFILES
        self.commands = [[] for _ in range(SLICES)]
        self.crossing.clear()
        self.crossing_held = False
        self.initializing = True
        self.running = False
        self.reload_pending = True
        if initialize:
            self.end_initialization()

    def end_initialization(self):
        """The slices have cleared their memories. They start on the loaded
        profiles, and wait for the reload while a host interface reset goes on."""
        self.initializing = False
        if not self.host_in_reset:
            self.load_profiles()
            self.reload_pending = False
            self.running = True

    def begin_host_reset(self):
        """axi_rst_n falls. A running core keeps going on the profiles it holds."""
        self.host_in_reset = True
        self.reload_pending = True
        self.host_profiles = [Profile() for _ in range(PROFILES)]
        self.host_aging = [0] * PROFILES
        self.irq_enable = 0
        self.alarm_drop_flag = False

    def end_host_reset(self):
        """axi_rst_n rises and the reload of the reset values ends."""
        self.host_in_reset = False
        if self.initializing:
            return
        self.load_profiles()
        self.reload_pending = False
        self.running = True

    def reset_host(self):
        self.begin_host_reset()
        self.end_host_reset()

    def reset_alarm(self):
        self.alarm_drops = 0
        self.crossing.clear()

    @property
    def packet_ready(self):
        """The packet-side readies rise in the admission cycles."""
        return self.running

    @property
    def core_ready(self):
        return self.running and not self.reload_pending

    def load_profiles(self):
        self.profiles = [Profile(p.entry, p.exit) for p in self.host_profiles]
        self.aging = list(self.host_aging)

    # Receive path

    @staticmethod
    def gap_enters_lops(run, gap, entry):
        return max(run, gap) >= entry

    def descriptor(self, slice_index, descriptor):
        """Apply one descriptor and return its command, or None for a disabled circuit."""
        slice_state = self.slices[slice_index]
        rx = slice_state.rx[descriptor.circuit]
        if not rx.enable:
            return None

        verdict, gap = classify(rx.expected, descriptor.seq, descriptor.malformed)
        profile = self.profiles[rx.profile]
        lops_before = rx.lops
        received_before = (rx.l, rx.r, rx.m_rdi)
        played = verdict in PLAYED

        if played:
            rx.expected = (descriptor.seq + 1) % SEQ_MOD
            rx.idle = False
            if not rx.lops:
                if verdict is Verdict.GAP and self.gap_enters_lops(rx.run, gap, profile.entry):
                    rx.lops = True
                rx.run = 0
            elif verdict is Verdict.GAP:
                rx.run = 1
            else:
                rx.run = run_increment(rx.run)
                if rx.run >= profile.exit:
                    rx.lops = False
                    rx.run = 0
            rx.l = descriptor.l
            rx.r = descriptor.r
            rx.m_rdi = descriptor.m == M_RDI_CODE

        counts = slice_state.counters[descriptor.circuit]
        if played:
            counts[RX_PACKETS] = counter_add(counts[RX_PACKETS], 1)
            counts[RX_OCTETS] = counter_add(counts[RX_OCTETS], descriptor.length)
        if verdict is Verdict.GAP:
            counts[LOST_PACKETS] = counter_add(counts[LOST_PACKETS], gap)
        elif verdict is Verdict.LATE:
            counts[LATE_PACKETS] = counter_add(counts[LATE_PACKETS], 1)
        elif verdict is Verdict.MALFORMED:
            counts[MALFORMED_PACKETS] = counter_add(counts[MALFORMED_PACKETS], 1)
        elif verdict is Verdict.STRAY:
            counts[RESYNCS] = counter_add(counts[RESYNCS], 1)

        lops_changed = rx.lops != lops_before
        received_changed = (rx.l, rx.r, rx.m_rdi) != received_before
        if lops_changed or received_changed:
            self.raise_event(slice_index, descriptor.circuit, lops_chg=lops_changed, rx_chg=received_changed)

        command = rx.command(descriptor.circuit, discard=not played)
        self.commands[slice_index].append(command)
        return command

    # Aging and scan

    def aging_tick(self, profile):
        for slice_state in self.slices:
            slice_state.pending_ticks |= 1 << profile

    def advance(self, cycles):
        for profile, period in enumerate(self.aging):
            if period == 0:
                continue
            self.aging_phase[profile] += cycles
            if self.aging_phase[profile] >= period:
                self.aging_phase[profile] %= period
                self.aging_tick(profile)

    def start_pass(self, slice_index):
        slice_state = self.slices[slice_index]
        slice_state.pass_ticks = slice_state.pending_ticks
        slice_state.pending_ticks = 0

    def visit(self, slice_index, circuit, room=True):
        """One scan visit, which returns False when it was not done for want of queue room."""
        slice_state = self.slices[slice_index]
        rx = slice_state.rx[circuit]
        if not rx.enable or not slice_state.pass_ticks >> rx.profile & 1:
            return True

        entry = self.profiles[rx.profile].entry
        idle, lops, run = rx.idle, rx.lops, rx.run
        if not idle:
            idle = True
        elif not lops:
            run = run_increment(run)
            if run >= entry:
                lops = True
                run = 0
        else:
            run = 0

        entered = lops and not rx.lops
        if entered and not room:
            return False

        rx.idle, rx.lops, rx.run = idle, lops, run
        if entered:
            self.raise_event(slice_index, circuit, lops_chg=True)
            self.commands[slice_index].append(rx.command(circuit, scan=True))
        return True

    def scan_pass(self, slice_index=None):
        indices = range(SLICES) if slice_index is None else [slice_index]
        for index in indices:
            self.start_pass(index)
            for circuit in range(CIRCUITS):
                self.visit(index, circuit)

    # Transmit path

    def cw_request(self, slice_index, circuit):
        rx = self.slices[slice_index].rx[circuit & 0x1FF]
        tx = self.slices[slice_index].tx[circuit & 0x1FF]
        l = bool(tx.status & (STATUS_LOS | STATUS_AIS | STATUS_LOF))
        m = M_RDI_CODE if tx.status & STATUS_RDI else 0
        word = int(l) << 27 | int(rx.lops) << 26 | m << 24 | tx.seq
        tx.seq = (tx.seq + 1) % SEQ_MOD
        return word

    def framer_update(self, circuit, status):
        """An update at the ports. While a host access holds the crossing it
        waits there, and one that finds the crossing full is dropped."""
        if self.crossing_held:
            if len(self.crossing) < CROSSING_DEPTH:
                self.crossing.append((circuit, status))
            else:
                self.alarm_crossing_drop()
            return
        self.apply_framer_update(circuit, status)

    def hold_crossing(self):
        """A host access to a slice has waited 64 clk cycles."""
        self.crossing_held = True

    def release_crossing(self):
        """The held access is answered, and the waiting updates go on in order."""
        self.crossing_held = False
        while self.crossing:
            self.apply_framer_update(*self.crossing.popleft())

    def apply_framer_update(self, circuit, status):
        slice_index = (circuit >> 9) & 7
        tx = self.slices[slice_index].tx[circuit & 0x1FF]
        if tx.status != status & 0xF:
            tx.status = status & 0xF
            self.raise_event(slice_index, circuit & 0x1FF, fr_chg=True)

    def alarm_crossing_drop(self):
        self.alarm_drops = (self.alarm_drops + 1) & 0xFFFF
        self.alarm_drop_flag = True

    def alarm_hold_drop(self, slice_index):
        self.slices[slice_index].alarm_hold_overflow = True

    # Events

    def raise_event(self, slice_index, circuit, lops_chg=False, rx_chg=False, fr_chg=False):
        slice_state = self.slices[slice_index]
        rx = slice_state.rx[circuit]
        event = Event(
            slice=slice_index,
            circuit=circuit,
            lops=rx.lops,
            l=rx.l,
            r=rx.r,
            m_rdi=rx.m_rdi,
            fr_status=slice_state.tx[circuit].status,
            lops_chg=lops_chg,
            rx_chg=rx_chg,
            fr_chg=fr_chg,
        )
        if len(slice_state.events) < SLICE_FIFO_DEPTH:
            slice_state.events.append(event)
        else:
            slice_state.changed |= 1 << circuit
        if self.auto_collect:
            self.collect()

    def collect(self):
        """Move events round-robin from the slice FIFOs into the top FIFO while it has room."""
        while len(self.top_events) < TOP_FIFO_DEPTH:
            for step in range(SLICES):
                index = (self.collect_next + step) % SLICES
                if self.slices[index].events:
                    break
            else:
                return
            self.top_events.append(self.slices[index].events.popleft())
            self.collect_next = (index + 1) % SLICES

    def read_summary(self, slice_index, word, arriving=()):
        """Clear-on-read of one summary word. Bits set in the same cycle (arriving) stay set."""
        slice_state = self.slices[slice_index]
        mask = 0xFFFFFFFF << (32 * word)
        value = (slice_state.changed & mask) >> (32 * word)
        slice_state.changed &= ~mask
        for circuit in arriving:
            slice_state.changed |= 1 << circuit
        return value

    def irq_status(self):
        status = 0
        if self.top_events:
            status |= IRQ_EVENT
        if any(slice_state.changed for slice_state in self.slices):
            status |= IRQ_OVERFLOW
        if self.alarm_drop_flag:
            status |= IRQ_ALARM_DROP
        return status

    @property
    def irq(self):
        return bool(self.irq_status() & self.irq_enable)

    # Host registers

    def read(self, address):
        """Host read, which returns (response, data)."""
        address &= 0xFFFFC
        if not address >> 19:
            return self._read_top(address)
        slice_index = (address >> 16) & 7
        if address & SLICE_REG_BIT:
            return self._read_slice_register(slice_index, address & 0x7FFF)
        return self._read_circuit(slice_index, (address >> 6) & 0x1FF, (address >> 2) & 0xF)

    def write(self, address, data, strobe=0xF):
        """Host write, which returns the response."""
        address &= 0xFFFFC
        data &= 0xFFFFFFFF
        if strobe != 0xF:
            return SLVERR
        if not address >> 19:
            return self._write_top(address, data)
        slice_index = (address >> 16) & 7
        if address & SLICE_REG_BIT:
            return SLVERR
        return self._write_circuit(slice_index, (address >> 6) & 0x1FF, (address >> 2) & 0xF, data)

    def _read_top(self, offset):
        if offset == REG_ID:
            return OKAY, ID_VALUE
        if offset == REG_STATUS:
            return OKAY, int(self.core_ready)
        if offset == REG_IRQ_STATUS:
            if self.auto_collect:
                self.collect()
            return OKAY, self.irq_status()
        if offset == REG_IRQ_ENABLE:
            return OKAY, self.irq_enable
        if offset == REG_EVENT:
            return OKAY, self.pop_event()
        if offset == REG_ALARM_DROPS:
            return OKAY, self.alarm_drops
        if REG_PROFILE <= offset < REG_PROFILE + 4 * PROFILES:
            profile = self.host_profiles[(offset - REG_PROFILE) >> 2]
            return OKAY, profile.entry | profile.exit << 8
        if REG_AGING <= offset < REG_AGING + 4 * PROFILES:
            return OKAY, self.host_aging[(offset - REG_AGING) >> 2]
        return SLVERR, 0

    def _write_top(self, offset, data):
        if offset == REG_IRQ_STATUS:
            if data & IRQ_ALARM_DROP:
                self.alarm_drop_flag = False
            return OKAY
        if offset == REG_IRQ_ENABLE:
            self.irq_enable = data & 7
            return OKAY
        if REG_PROFILE <= offset < REG_PROFILE + 4 * PROFILES:
            entry = data & 0xFF
            exit_run = (data >> 8) & 0xFF
            if not (RUN_LIMIT_MIN <= entry <= RUN_LIMIT_MAX and RUN_LIMIT_MIN <= exit_run <= RUN_LIMIT_MAX):
                return SLVERR
            index = (offset - REG_PROFILE) >> 2
            self.host_profiles[index] = Profile(entry, exit_run)
            self.profiles[index] = Profile(entry, exit_run)
            return OKAY
        if REG_AGING <= offset < REG_AGING + 4 * PROFILES:
            period = data & 0xFFFFFF
            if period != 0 and period < AGING_MIN:
                return SLVERR
            index = (offset - REG_AGING) >> 2
            self.host_aging[index] = period
            self.aging[index] = period
            self.aging_phase[index] = 0
            return OKAY
        return SLVERR

    def pop_event(self):
        if self.auto_collect:
            self.collect()
        if not self.top_events:
            return 0
        word = self.top_events.popleft().word()
        if self.auto_collect:
            self.collect()
        return word

    def _read_circuit(self, slice_index, circuit, word):
        slice_state = self.slices[slice_index]
        if word == WORD_RX:
            return OKAY, slice_state.rx[circuit].pack()
        if word == WORD_TX:
            return OKAY, slice_state.tx[circuit].pack()
        if WORD_COUNTER <= word < WORD_COUNTER + NUM_COUNTERS:
            counts = slice_state.counters[circuit]
            value = counts[word - WORD_COUNTER]
            counts[word - WORD_COUNTER] = 0
            return OKAY, value
        return SLVERR, 0

    def _write_circuit(self, slice_index, circuit, word, data):
        slice_state = self.slices[slice_index]
        if word == WORD_RX:
            slice_state.rx[circuit] = RxState(
                expected=data & 0xFFFF,
                enable=bool(data >> 16 & 1),
                profile=(data >> 17) & 7,
            )
            return OKAY
        if word == WORD_TX:
            slice_state.tx[circuit].seq = data & 0xFFFF
            return OKAY
        return SLVERR

    def _read_slice_register(self, slice_index, offset):
        slice_state = self.slices[slice_index]
        if REG_SUMMARY <= offset < REG_SUMMARY + 4 * SUMMARY_WORDS:
            return OKAY, self.read_summary(slice_index, (offset - REG_SUMMARY) >> 2)
        if offset == REG_SLICE_STATUS:
            value = int(slice_state.alarm_hold_overflow)
            slice_state.alarm_hold_overflow = False
            return OKAY, value
        return SLVERR, 0


def circuit_address(slice_index, circuit, word):
    return 1 << 19 | (slice_index & 7) << 16 | (circuit & 0x1FF) << 6 | (word & 0xF) << 2


def slice_register_address(slice_index, offset):
    return 1 << 19 | (slice_index & 7) << 16 | SLICE_REG_BIT | offset
