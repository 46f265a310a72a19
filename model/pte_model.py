# ==============================================================================
# pte_model.py                  Transaction-level reference model of Mintaka-PTE
# ==============================================================================

from __future__ import annotations

import enum
import shlex
from collections import deque
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes and reset values
# ------------------------------------------------------------------------------

SENDERS              = 64
QUEUE_DEPTH          = 8
PORTS                = 4
BEAT_BYTES           = 64
DEBIT_BEATS          = 64
MAX_CHUNK_BEATS      = 64
EPOCH_VALUES         = 256
ADDRESS_UNITS        = 1 << 42
OUTSTANDING_FOR_PICK = 191
COUNTER_MAX          = 0xFFFF
POOL_MAX             = 0xFFFF
RETURN_MAX           = (1 << 14) - 1

PTE_TYPE             = 0x88B5
OP_ANNOUNCE          = 0x01
OP_DATA              = 0x02
OP_GRANT             = 0x03

TOKEN_SIZE_RESET     = 64
LINK_LIMIT_RESET     = 1024
POOL_RESERVE_RESET   = 1280
WEIGHT_RESET         = 1
ID_VALUE             = 0x50544531

# ------------------------------------------------------------------------------
# Fixed latencies and buffering (cycles of clk, beats)
# ------------------------------------------------------------------------------

DATA_LATENCY         = 6
OCCUPANCY_LATENCY    = 3
GRANT_LATENCY        = 8
PICK_TO_TX           = 4
DEBIT_LOOP           = 3
REGISTER_ACK         = 3

DATA_BOUND           = 10
OCCUPANCY_BOUND      = 5
GRANT_BOUND          = 12

PORT_BUFFER_BEATS    = 4
STATION_BEATS        = 2
NOC_LOW_LIMIT        = 4
NOC_WINDOW           = 260


class ModelError(Exception):
    """Stimulus that the specification forbids, or a broken invariant."""


class State(enum.IntEnum):
    DISABLED = 0
    STOPPED  = 1
    RUNNING  = 2
    HALTED   = 3


# ==============================================================================
# Words and frames
# ==============================================================================

@dataclass(frozen=True)
class Descriptor:
    base: int
    length: int

    @classmethod
    def from_word(cls, word: int) -> Descriptor:
        return cls(base=word & (ADDRESS_UNITS - 1), length=(word >> 42) & 0xFFFF)

    def word(self) -> int:
        return (self.length << 42) | (self.base & (ADDRESS_UNITS - 1))


@dataclass(frozen=True)
class Grant:
    sender: int
    epoch: int
    port: int
    offset: int
    beats: int

    def frame(self, local_mac: int, remote_prefix: int) -> bytes:
        destination = ((remote_prefix << 6) | self.sender) & ((1 << 48) - 1)
        header = (destination.to_bytes(6, "big")
                  + (local_mac & ((1 << 48) - 1)).to_bytes(6, "big")
                  + PTE_TYPE.to_bytes(2, "big")
                  + bytes([OP_GRANT, self.sender, self.epoch, self.port])
                  + self.offset.to_bytes(2, "little")
                  + bytes([self.beats]))
        return header + bytes(BEAT_BYTES - len(header))


@dataclass
class PendingGrant:
    """A pick whose chunk is not yet computed. The pick fixes its offset and size."""
    sender: int
    epoch: int
    offset: int
    beats: int


@dataclass(frozen=True)
class NocWrite:
    address: int
    data: bytes
    byte_enable: int


@dataclass(frozen=True)
class RxBeat:
    data: bytes
    sop: bool = False
    eop: bool = False
    empty: int = 0
    error: bool = False


def header_bytes(op: int, sender: int, destination: int = 0, source: int = 0,
                 ether_type: int = PTE_TYPE) -> bytearray:
    data = bytearray(BEAT_BYTES)
    data[0:6] = destination.to_bytes(6, "big")
    data[6:12] = source.to_bytes(6, "big")
    data[12:14] = ether_type.to_bytes(2, "big")
    data[14] = op
    data[15] = sender
    return data


def announce_frame(sender: int, descriptor: Descriptor | int) -> list[RxBeat]:
    word = descriptor.word() if isinstance(descriptor, Descriptor) else descriptor
    data = header_bytes(OP_ANNOUNCE, sender)
    data[16:24] = word.to_bytes(8, "little")
    return [RxBeat(bytes(data), sop=True, eop=True)]


def payload_pattern(sender: int, offset: int, index: int) -> bytes:
    seed = (sender << 24) | ((offset + index) & 0xFFFFFF)
    return bytes(((seed >> (8 * (k % 4))) + k) & 0xFF for k in range(BEAT_BYTES))


def data_frame(sender: int, epoch: int, offset: int, beats: int,
               payload_beats: int | None = None, empty: int = 0,
               error_at: int | None = None) -> list[RxBeat]:
    count = beats if payload_beats is None else payload_beats
    header = header_bytes(OP_DATA, sender)
    header[16] = epoch & 0xFF
    header[18:20] = (offset & 0xFFFF).to_bytes(2, "little")
    header[20] = beats & 0xFF
    frame = [RxBeat(bytes(header), sop=True)]
    for index in range(count):
        last = index == count - 1
        frame.append(RxBeat(payload_pattern(sender, offset, index), eop=last,
                            empty=empty if last else 0, error=(error_at == index)))
    return frame


# ==============================================================================
# Sender context
# ==============================================================================

@dataclass
class Message:
    base: int
    length: int
    epoch: int
    grant_offset: int = 0
    expected_offset: int = 0


@dataclass
class Sender:
    state: State = State.DISABLED
    epoch: int = 0
    queue: deque = field(default_factory=deque)
    message: Message | None = None
    outstanding: int = 0
    picks_in_flight: int = 0
    weight: int = WEIGHT_RESET

    def clear_work(self) -> None:
        self.queue.clear()
        self.message = None

    def advance_epoch(self) -> None:
        self.epoch = (self.epoch + 1) % EPOCH_VALUES

    def load_next(self) -> None:
        if self.message is None and self.queue:
            head = self.queue[0]
            self.message = Message(base=head.base, length=head.length, epoch=self.epoch)

    def end_message(self) -> None:
        self.queue.popleft()
        self.message = None
        self.load_next()


# ==============================================================================
# Occupancy pool (transaction level)
# ==============================================================================

class Pool:

    def __init__(self) -> None:
        self.reserve = POOL_RESERVE_RESET
        self.reset()

    def reset(self) -> None:
        self.free = 0
        self.occ_request = True
        self.reserve = POOL_RESERVE_RESET

    def room(self) -> bool:
        return not self.occ_request and self.free >= self.reserve + DEBIT_BEATS

    def debit(self) -> None:
        if self.free < DEBIT_BEATS:
            raise ModelError("pool debited below zero")
        self.free -= DEBIT_BEATS

    def give_back(self, beats: int) -> None:
        if beats < 0:
            raise ModelError("negative return")
        self.free += beats
        if self.free > POOL_MAX:
            raise ModelError("pool free count overflows 16 bits")

    def update(self, load: bool, beats: int) -> None:
        if load:
            if self.occ_request:
                self.free = beats & 0xFFFF
                self.occ_request = False
        elif not self.occ_request:
            self.give_back(beats & 0xFFFF)


# ==============================================================================
# Port partition
# ==============================================================================

COUNTER_WORDS = {
    0x10: "HINT_COUNT",
    0x11: "STALE_COUNT",
    0x12: "ERROR_COUNT",
    0x13: "NOC_DROP_COUNT",
    0x14: "GRANT_COUNT",
    0x15: "LANDED_COUNT",
    0x16: "MALFORMED_COUNT",
}


@dataclass
class Command:
    drop: int = 0
    add: int = 0
    reset: int = 0


@dataclass
class DataResult:
    outcome: str
    landed: int = 0


class Port:

    def __init__(self, port_id: int, pool: Pool) -> None:
        self.port_id = port_id
        self.pool = pool
        self.reset()

    # --------------------------------------------------------------------------
    # Core reset
    # --------------------------------------------------------------------------

    def reset(self) -> None:
        self.senders = [Sender() for _ in range(SENDERS)]
        self.link_count = 0
        self.pending: deque[PendingGrant] = deque()
        self.sent: list[Grant] = []
        self.writes: list[NocWrite] = []
        self.counters = {name: 0 for name in COUNTER_WORDS.values()}
        self.wrr_head: int | None = None
        self.wrr_given = 0

        self.token_size = TOKEN_SIZE_RESET
        self.link_limit = LINK_LIMIT_RESET
        self.epoch_base = 0
        self.local_mac = 0
        self.remote_prefix = 0
        self.drop_mask = 0
        self.add_mask = 0
        self.reset_mask = 0
        self.sender_select = 0

    # --------------------------------------------------------------------------
    # Counters and returns
    # --------------------------------------------------------------------------

    def count(self, name: str, amount: int = 1) -> None:
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def return_beats(self, beats: int) -> None:
        if beats > RETURN_MAX:
            raise ModelError("pool_return wider than 14 bits")
        self.pool.give_back(beats)

    def release_outstanding(self, context: Sender) -> None:
        self.return_beats(context.outstanding)
        self.link_count -= context.outstanding
        context.outstanding = 0

    # --------------------------------------------------------------------------
    # Context events
    # --------------------------------------------------------------------------

    def drop(self, sender: int) -> None:
        context = self.senders[sender]
        self.release_outstanding(context)
        context.clear_work()
        context.state = State.DISABLED
        context.advance_epoch()

    def add(self, sender: int) -> None:
        context = self.senders[sender]
        if context.state != State.DISABLED:
            return
        context.clear_work()
        context.state = State.STOPPED
        context.advance_epoch()

    def halt(self, sender: int) -> None:
        context = self.senders[sender]
        self.release_outstanding(context)
        context.clear_work()
        context.state = State.HALTED
        context.advance_epoch()

    def sender_reset(self, sender: int) -> None:
        context = self.senders[sender]
        if context.state != State.HALTED:
            return
        context.clear_work()
        context.state = State.STOPPED
        context.advance_epoch()

    def protocol_error(self, sender: int) -> None:
        self.count("ERROR_COUNT")
        if self.senders[sender].state in (State.STOPPED, State.RUNNING):
            self.halt(sender)

    def queue_descriptor(self, sender: int, descriptor: Descriptor) -> None:
        context = self.senders[sender]
        if context.state in (State.DISABLED, State.HALTED):
            self.count("HINT_COUNT")
            return
        if len(context.queue) == QUEUE_DEPTH:
            self.protocol_error(sender)
            return
        context.queue.append(descriptor)
        context.state = State.RUNNING
        context.load_next()

    # --------------------------------------------------------------------------
    # Events of one cycle
    # --------------------------------------------------------------------------

    def cycle(self, command: Command | None = None,
              frames: tuple = (), errors: tuple = (),
              announcements: tuple = ()) -> list:
        if command is not None:
            for sender in range(SENDERS):
                if command.drop >> sender & 1:
                    self.drop(sender)
            for sender in range(SENDERS):
                if command.add >> sender & 1:
                    self.add(sender)

        results = [self.receive_frame(frame) for frame in frames]
        for sender in errors:
            self.protocol_error(sender)

        if command is not None:
            for sender in range(SENDERS):
                if command.reset >> sender & 1:
                    self.sender_reset(sender)

        for sender, descriptor in announcements:
            self.receive_frame(announce_frame(sender, descriptor))
        return results

    def command(self, drop: int = 0, add: int = 0, reset: int = 0) -> None:
        self.cycle(command=Command(drop=drop, add=add, reset=reset))

    def announce(self, sender: int, base: int, length: int) -> None:
        self.receive_frame(announce_frame(sender, Descriptor(base, length)))

    def load_epoch_base(self, value: int) -> None:
        self.epoch_base = value & 0xFF
        for context in self.senders:
            context.epoch = self.epoch_base

            # A message of the old epoch gets no further grant. It ends here if
            # none of its granted beats is out, and otherwise stays until a drop
            # or halt, because its old-epoch data is now stale.
            message = context.message
            if (message is not None and message.epoch != context.epoch
                    and context.outstanding == 0):
                context.end_message()

    # --------------------------------------------------------------------------
    # Grant scheduling
    # --------------------------------------------------------------------------

    def committed(self, context: Sender) -> int:
        return context.outstanding + DEBIT_BEATS * context.picks_in_flight

    def eligible(self, sender: int) -> bool:
        context = self.senders[sender]
        message = context.message
        return (context.state == State.RUNNING
                and message is not None
                and message.epoch == context.epoch
                and message.grant_offset < message.length
                and self.committed(context) <= OUTSTANDING_FOR_PICK)

    def port_may_pick(self) -> bool:
        link_committed = self.link_count + DEBIT_BEATS * len(self.pending)
        return self.pool.room() and link_committed + DEBIT_BEATS <= self.link_limit

    def weight_of(self, sender: int) -> int:
        return max(1, self.senders[sender].weight)

    def choose(self) -> int | None:
        head = self.wrr_head
        if head is not None and self.wrr_given < self.weight_of(head) and self.eligible(head):
            self.wrr_given += 1
            return head
        start = SENDERS - 1 if head is None else head
        for step in range(1, SENDERS + 1):
            candidate = (start + step) % SENDERS
            if self.eligible(candidate):
                self.wrr_head = candidate
                self.wrr_given = 1
                return candidate
        return None

    def pick(self) -> PendingGrant | None:
        if not self.port_may_pick():
            return None
        sender = self.choose()
        if sender is None:
            return None

        context = self.senders[sender]
        message = context.message
        beats = min(message.length - message.grant_offset, self.token_size)
        pending = PendingGrant(sender, context.epoch, message.grant_offset, beats)
        message.grant_offset += beats

        self.pool.debit()
        context.picks_in_flight += 1
        self.pending.append(pending)
        return pending

    def compute(self) -> Grant | None:
        if not self.pending:
            raise ModelError("compute without a pick in flight")
        pending = self.pending.popleft()
        context = self.senders[pending.sender]
        context.picks_in_flight -= 1

        if pending.epoch != context.epoch:
            self.return_beats(DEBIT_BEATS)
            return None

        context.outstanding += pending.beats
        self.link_count += pending.beats
        self.return_beats(DEBIT_BEATS - pending.beats)
        grant = Grant(pending.sender, pending.epoch, self.port_id,
                      pending.offset, pending.beats)
        self.sent.append(grant)
        self.count("GRANT_COUNT")
        return grant

    def grant(self) -> Grant | None:
        if self.pick() is None:
            return None
        return self.compute()

    # --------------------------------------------------------------------------
    # Receive side
    # --------------------------------------------------------------------------

    def receive_frame(self, frame: list[RxBeat], noc_drop_at: int | None = None):
        first = frame[0]
        data = first.data
        if int.from_bytes(data[12:14], "big") != PTE_TYPE or data[15] >= SENDERS:
            self.count("MALFORMED_COUNT")
            return DataResult("malformed")

        sender = data[15]
        op = data[14]
        if op == OP_ANNOUNCE:
            descriptor = Descriptor.from_word(int.from_bytes(data[16:24], "little"))
            if len(frame) != 1 or not first.eop or first.error or descriptor.length == 0:
                self.protocol_error(sender)
                return DataResult("error")
            self.queue_descriptor(sender, descriptor)
            return DataResult("queued")

        if op != OP_DATA:
            self.protocol_error(sender)
            return DataResult("error")

        # Faults of a stale data frame are not errors. A well-formed header
        # counts its BEATS, a malformed one the payload beats received.
        beats = data[20]
        payload = frame[1:]
        header_formed = not first.eop and not first.error and 1 <= beats <= MAX_CHUNK_BEATS
        if self.is_stale(sender, data[16]):
            self.count("STALE_COUNT", beats if header_formed else len(payload))
            return DataResult("stale")
        if not header_formed:
            self.protocol_error(sender)
            return DataResult("error")

        # A payload that goes on is seen at its first extra beat
        fault_at = None
        for index, beat in enumerate(payload):
            early_end = beat.eop and index < beats - 1
            if beat.error or early_end or index >= beats:
                fault_at = index
                break
        if fault_at is None and len(payload) < beats:
            fault_at = len(payload)

        clean = payload if fault_at is None else payload[:fault_at]
        result = self.land(sender, data[16], int.from_bytes(data[18:20], "little"),
                           beats, clean, noc_drop_at)
        if fault_at is not None and result.outcome != "error":
            self.protocol_error(sender)
            return DataResult("error", result.landed)
        return result

    def is_stale(self, sender: int, epoch: int) -> bool:
        context = self.senders[sender]
        return context.state == State.DISABLED or epoch != context.epoch

    def land(self, sender: int, epoch: int, offset: int, beats: int,
             payload: list[RxBeat], noc_drop_at: int | None) -> DataResult:
        context = self.senders[sender]
        message = context.message

        # Stale
        if context.state == State.DISABLED or epoch != context.epoch:
            self.count("STALE_COUNT", beats)
            return DataResult("stale")

        # Protocol error
        if (context.state != State.RUNNING or message is None
                or message.epoch != context.epoch
                or offset != message.expected_offset
                or beats > context.outstanding
                or offset + beats > message.length):
            self.protocol_error(sender)
            return DataResult("error")

        # Accepted
        message.expected_offset += beats
        landed = 0
        for index, beat in enumerate(payload):
            if noc_drop_at is not None and index == noc_drop_at:
                self.count("NOC_DROP_COUNT", len(payload) - index)
                if context.epoch == epoch and context.state in (State.STOPPED, State.RUNNING):
                    self.halt(sender)
                return DataResult("noc_drop", landed)
            address = ((message.base + offset + index) % ADDRESS_UNITS) * BEAT_BYTES
            enable = (1 << BEAT_BYTES) - 1
            if beat.eop:
                enable = (1 << (BEAT_BYTES - beat.empty)) - 1
            self.writes.append(NocWrite(address, beat.data, enable))
            context.outstanding -= 1
            self.link_count -= 1
            self.count("LANDED_COUNT")
            landed += 1

        if message.expected_offset == message.length and landed == beats:
            context.end_message()
        return DataResult("landed", landed)

    def receive_data(self, sender: int, epoch: int, offset: int, beats: int,
                     empty: int = 0, fault_at: int | None = None,
                     noc_drop_at: int | None = None) -> DataResult:
        frame = data_frame(sender, epoch, offset, beats, empty=empty, error_at=fault_at)
        return self.receive_frame(frame, noc_drop_at)

    def answer(self, grant: Grant, **options) -> DataResult:
        return self.receive_data(grant.sender, grant.epoch, grant.offset, grant.beats,
                                 **options)

    # --------------------------------------------------------------------------
    # Registers (word addresses)
    # --------------------------------------------------------------------------

    def sender_status(self, sender: int) -> int:
        context = self.senders[sender]
        if context.outstanding > 0xFF:
            raise ModelError("outstanding beats wider than SENDER_STATUS")
        return (int(context.state) | context.epoch << 8 | context.outstanding << 16
                | len(context.queue) << 24)

    def read(self, word: int) -> int:
        if word in COUNTER_WORDS:
            return self.counters[COUNTER_WORDS[word]]
        if 0x20 <= word <= 0x27:
            first = 8 * (word - 0x20)
            return sum(self.senders[first + i].weight << (4 * i) for i in range(8))
        values = {
            0x00: self.port_id | SENDERS << 8,
            0x01: self.token_size,
            0x02: self.link_limit,
            0x03: self.epoch_base,
            0x04: self.local_mac & 0xFFFFFFFF,
            0x05: self.local_mac >> 32,
            0x06: self.remote_prefix & 0xFFFFFFFF,
            0x07: self.remote_prefix >> 32,
            0x08: self.drop_mask & 0xFFFFFFFF,
            0x09: self.drop_mask >> 32,
            0x0A: self.add_mask & 0xFFFFFFFF,
            0x0B: self.add_mask >> 32,
            0x0C: self.reset_mask & 0xFFFFFFFF,
            0x0D: self.reset_mask >> 32,
            0x17: self.link_count,
            0x18: self.sender_select,
            0x19: self.sender_status(self.sender_select),
        }
        return values.get(word, 0)

    def write(self, word: int, value: int) -> None:
        value &= 0xFFFFFFFF
        if word in COUNTER_WORDS:
            self.counters[COUNTER_WORDS[word]] = 0
        elif word == 0x01:
            if 1 <= value & 0x7F <= MAX_CHUNK_BEATS:
                self.token_size = value & 0x7F
        elif word == 0x02:
            self.link_limit = value & 0xFFFF
        elif word == 0x03:
            self.load_epoch_base(value)
        elif word == 0x04:
            self.local_mac = (self.local_mac & ~0xFFFFFFFF) | value
        elif word == 0x05:
            self.local_mac = (self.local_mac & 0xFFFFFFFF) | (value & 0xFFFF) << 32
        elif word == 0x06:
            self.remote_prefix = (self.remote_prefix & ~0xFFFFFFFF) | value
        elif word == 0x07:
            self.remote_prefix = (self.remote_prefix & 0xFFFFFFFF) | (value & 0x3FF) << 32
        elif word in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D):
            name = {0x08: "drop_mask", 0x0A: "add_mask", 0x0C: "reset_mask"}[word & ~1]
            mask = getattr(self, name)
            if word & 1:
                mask = (mask & 0xFFFFFFFF) | value << 32
            else:
                mask = (mask & ~0xFFFFFFFF) | value
            setattr(self, name, mask)
        elif word == 0x0E:
            if value & 1:
                self.command(self.drop_mask, self.add_mask, self.reset_mask)
        elif word == 0x18:
            self.sender_select = value & 0x3F
        elif 0x20 <= word <= 0x27:
            first = 8 * (word - 0x20)
            for i in range(8):
                self.senders[first + i].weight = value >> (4 * i) & 0xF


# ==============================================================================
# Top level: pool, ports and the register map
# ==============================================================================

class Engine:

    def __init__(self) -> None:
        self.pool = Pool()
        self.ports = [Port(n, self.pool) for n in range(PORTS)]
        self.core_in_reset = False
        self.scratch = 0

    def core_reset(self) -> None:
        self.pool.reset()
        for port in self.ports:
            port.reset()

    def fabric_reset(self) -> None:
        self.scratch = 0

    def occupancy(self, load: bool, beats: int) -> None:
        self.pool.update(load, beats)

    def ahb(self, write: bool, address: int, value: int = 0, size: int = 2) -> tuple[str, int]:
        if address & 3 or not 0 <= address <= 0xFFF:
            raise ModelError("AHB-Lite transfers are aligned and within 12 bits")
        if self.core_in_reset or size != 2:
            return "ERROR", 0

        if address >= 0x800:
            port = self.ports[(address - 0x800) // 0x200]
            word = (address & 0x1FF) // 4
            if write:
                port.write(word, value)
                return "OKAY", 0
            return "OKAY", port.read(word)

        if address == 0x000:
            return "OKAY", 0 if write else ID_VALUE
        if address == 0x004:
            if write:
                self.scratch = value & 0xFFFFFFFF
            return "OKAY", 0 if write else self.scratch
        if address == 0x008:
            return "OKAY", 0 if write else self.pool.free
        if address == 0x00C:
            if write:
                self.pool.reserve = value & 0xFFFF
            return "OKAY", 0 if write else self.pool.reserve
        if address == 0x010:
            return "OKAY", 0 if write else int(self.pool.occ_request)
        return "ERROR", 0

    def write(self, address: int, value: int, size: int = 2) -> str:
        return self.ahb(True, address, value, size)[0]

    def read(self, address: int, size: int = 2) -> tuple[str, int]:
        return self.ahb(False, address, 0, size)


# ==============================================================================
# Cycle-level pool loop
# ==============================================================================

class PoolLoop:
    """Credit register, pool register with room, and partition input registers.

    A pick in cycle p drives pool_debit from edge p + 1, and the pool applies it
    at edge p + 2. The first pick that can see it is in cycle p + 3.
    """

    def __init__(self, reserve: int, free: int, ports: int = PORTS) -> None:
        self.reserve = reserve
        self.free = free
        self.occ_request = False
        self.ports = ports
        self.room_register = self.room_of(free)
        self.room_input = [self.room_register] * ports
        self.debit_register = [0] * ports
        self.return_register = [0] * ports
        self.credit_register = (False, False, 0)
        self.lowest_free = free
        self.cycle = 0

    def room_of(self, free: int) -> bool:
        return not self.occ_request and free >= self.reserve + DEBIT_BEATS

    def may_pick(self, port: int) -> bool:
        return self.room_input[port]

    def step(self, picks: list[bool], returns: list[int] | None = None,
             credit: tuple[bool, bool, int] = (False, False, 0)) -> None:
        returns = returns or [0] * self.ports
        for port, wanted in enumerate(picks):
            if wanted and not self.room_input[port]:
                raise ModelError("pick without pool_room")

        # Pool register: credit, returns and debits of one cycle
        valid, load, beats = self.credit_register
        free = self.free
        if valid and load and self.occ_request:
            free = beats
            self.occ_request = False
        elif valid and not load and not self.occ_request:
            free += beats
        free += sum(self.return_register)
        free -= DEBIT_BEATS * sum(self.debit_register)
        self.lowest_free = min(self.lowest_free, free)

        # Edge
        self.room_input = [self.room_register] * self.ports
        self.room_register = self.room_of(free)
        self.free = free
        self.debit_register = [int(wanted) for wanted in picks]
        self.return_register = list(returns)
        self.credit_register = credit
        self.cycle += 1


# ==============================================================================
# NoC backpressure
# ==============================================================================

def noc_rule_holds(ready: list[bool], low_limit: int = NOC_LOW_LIMIT,
                   window: int = NOC_WINDOW) -> bool:
    lows = 0
    for cycle, value in enumerate(ready):
        lows += not value
        if cycle >= window:
            lows -= not ready[cycle - window]
        if lows > low_limit:
            return False
    return True


def noc_backlog(arrivals: list[bool], ready: list[bool]) -> int:
    """Largest backlog of beats behind a low ready. A high cycle takes one beat."""
    backlog = 0
    worst = 0
    for arrive, accept in zip(arrivals, ready):
        backlog += arrive
        if accept and backlog:
            backlog -= 1
        worst = max(worst, backlog)
    return worst


def full_rate_arrivals(cycles: int, frame_beats: int = MAX_CHUNK_BEATS) -> list[bool]:
    """Payload beats of back-to-back data frames, each after its header cycle."""
    return [cycle % (frame_beats + 1) != 0 for cycle in range(cycles)]


# ==============================================================================
# Scenario files (tests/cases/model_*.txt)
# ==============================================================================

def number(text: str, context: Sender | None = None) -> int:
    if text.startswith("@"):
        if context is None:
            raise ModelError(f"'{text}' needs a sender")
        delta = int(text[1:], 0) if len(text) > 1 else 0
        return (context.epoch + delta) % EPOCH_VALUES
    return int(text, 0)


def options(words: list[str]) -> dict[str, str]:
    found = {}
    for word in words:
        if "=" not in word:
            raise ModelError(f"expected key=value, found '{word}'")
        key, value = word.split("=", 1)
        found[key] = value
    return found


class Scenario:
    """Replays one scenario, one event or expectation per line."""

    def __init__(self) -> None:
        self.engine = Engine()
        self.port = self.engine.ports[0]
        self.last_grant: Grant | None = None

    def run(self, text: str, name: str = "scenario") -> None:
        for number_of_line, line in enumerate(text.splitlines(), start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            try:
                self.step(line)
            except (ModelError, KeyError, ValueError, IndexError, AssertionError) as failure:
                raise ModelError(f"{name}:{number_of_line}: {line}: {failure}") from failure

    def parse_event(self, words: list[str]):
        verb, rest = words[0], words[1:]
        if verb == "command":
            given = options(rest)
            return "command", Command(number(given.get("drop", "0")),
                                      number(given.get("add", "0")),
                                      number(given.get("reset", "0")))
        if verb == "announce":
            sender = int(rest[0], 0)
            given = options(rest[1:])
            return "announce", (sender, Descriptor(number(given["base"]),
                                                   number(given["length"])))
        if verb == "data":
            sender = int(rest[0], 0)
            given = options(rest[1:])
            context = self.port.senders[sender]
            return "data", (data_frame(sender, number(given["epoch"], context),
                                       number(given["offset"]), number(given["beats"]),
                                       empty=number(given.get("empty", "0")),
                                       error_at=(number(given["fault"])
                                                 if "fault" in given else None)),
                            number(given["nocdrop"]) if "nocdrop" in given else None)
        if verb == "error":
            return "error", int(rest[0], 0)
        raise ModelError(f"unknown event '{verb}'")

    def step(self, line: str) -> None:
        words = shlex.split(line)
        verb = words[0]
        port = self.port

        if verb == "port":
            self.port = self.engine.ports[int(words[1], 0)]
        elif verb == "occ":
            self.engine.occupancy(words[1] == "load", number(words[2]))
        elif verb == "core_reset":
            self.engine.core_reset()
        elif verb == "fabric_reset":
            self.engine.fabric_reset()
        elif verb == "epoch_base":
            port.load_epoch_base(number(words[1]))
        elif verb == "token_size":
            port.write(0x01, number(words[1]))
        elif verb == "pick":
            if port.pick() is None:
                raise ModelError("no pick was possible")
        elif verb == "compute":
            self.last_grant = port.compute()
        elif verb == "grant":
            self.last_grant = port.grant()
            if self.last_grant is None:
                raise ModelError("no grant was made")
        elif verb == "answer":
            sender = int(words[1], 0)
            grant = next(g for g in port.sent if g.sender == sender)
            port.sent.remove(grant)
            given = options(words[2:])
            port.answer(grant, **{key: number(value) for key, value in given.items()})
        elif verb == "write":
            self.engine.write(number(words[1]), number(words[2]))
        elif verb == "cycle":
            events = [self.parse_event(shlex.split(part)) for part in line[5:].split(";")]
            command = None
            frames, errors, announcements = [], [], []
            for kind, value in events:
                if kind == "command":
                    command = value
                elif kind == "data":
                    frames.append(value[0])
                elif kind == "error":
                    errors.append(value)
                else:
                    announcements.append(value)
            port.cycle(command, tuple(frames), tuple(errors), tuple(announcements))
        elif verb in ("command", "announce", "data", "error"):
            kind, value = self.parse_event(words)
            if kind == "command":
                port.cycle(command=value)
            elif kind == "announce":
                port.receive_frame(announce_frame(*value))
            elif kind == "data":
                port.receive_frame(value[0], value[1])
            else:
                port.protocol_error(value)
        elif verb == "expect":
            self.expect(words[1:])
        else:
            raise ModelError(f"unknown line '{verb}'")

    def expect(self, words: list[str]) -> None:
        what = words[0]
        port = self.port
        if what in ("state", "epoch", "outstanding", "queued"):
            context = port.senders[int(words[1], 0)]
            actual = {"state": context.state.name, "epoch": context.epoch,
                      "outstanding": context.outstanding,
                      "queued": len(context.queue)}[what]
            wanted = words[2] if what == "state" else number(words[2])
        elif what == "pool":
            actual, wanted = self.engine.pool.free, number(words[1])
        elif what == "occ_request":
            actual, wanted = int(self.engine.pool.occ_request), number(words[1])
        elif what == "link":
            actual, wanted = port.link_count, number(words[1])
        elif what == "counter":
            actual, wanted = port.counters[words[1]], number(words[2])
        elif what == "nogrant":
            actual, wanted = self.last_grant, None
        elif what == "grant":
            given = options(words[2:])
            grant = self.last_grant
            actual = None if grant is None else (grant.sender, grant.offset, grant.beats)
            wanted = (int(words[1], 0), number(given["offset"]), number(given["beats"]))
        elif what == "read":
            actual, wanted = self.engine.read(number(words[1]))[1], number(words[2])
        else:
            raise ModelError(f"unknown expectation '{what}'")
        if actual != wanted:
            raise ModelError(f"expected {wanted}, model has {actual}")


def run_scenario_file(path) -> Scenario:
    scenario = Scenario()
    with open(path) as handle:
        scenario.run(handle.read(), name=str(path))
    return scenario
