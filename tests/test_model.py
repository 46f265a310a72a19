# ==============================================================================
# test_model.py                 Rule tests of the Mintaka-PTE reference model
# ==============================================================================

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pte_model as model                                    # noqa: E402
from pte_model import (Command, Descriptor, Engine, ModelError, PoolLoop,  # noqa: E402
                       RxBeat, Scenario, State)

CASES = sorted((ROOT / "tests" / "cases").glob("model_*.txt"))

FREE_BEATS = 20000


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def loaded_engine(free=FREE_BEATS):
    engine = Engine()
    engine.occupancy(load=True, beats=free)
    return engine


def port_with(*senders, free=FREE_BEATS):
    engine = loaded_engine(free)
    port = engine.ports[0]
    mask = sum(1 << s for s in senders)
    if mask:
        port.command(add=mask)
    return engine, port


def bring_to(port, sender, state):
    if state == State.DISABLED:
        return
    port.command(add=1 << sender)
    if state == State.RUNNING:
        port.announce(sender, 0x100, 8)
    if state == State.HALTED:
        port.protocol_error(sender)
    assert port.senders[sender].state == state


def drain(port, limit=1000):
    grants = []
    for _ in range(limit):
        grant = port.grant()
        if grant is None:
            break
        grants.append(grant)
    return grants


def land_all(port, grants):
    for grant in grants:
        assert port.answer(grant).outcome == "landed"


# ==============================================================================
# Sender contexts (transitions, one-cycle priority, epochs, hints)
# ==============================================================================

TRANSITIONS = [
    ("add",      State.DISABLED, State.STOPPED),
    ("drop",     State.DISABLED, State.DISABLED),
    ("drop",     State.STOPPED,  State.DISABLED),
    ("drop",     State.RUNNING,  State.DISABLED),
    ("drop",     State.HALTED,   State.DISABLED),
    ("drop_add", State.DISABLED, State.STOPPED),
    ("drop_add", State.STOPPED,  State.STOPPED),
    ("drop_add", State.RUNNING,  State.STOPPED),
    ("drop_add", State.HALTED,   State.STOPPED),
    ("reset",    State.HALTED,   State.STOPPED),
    ("announce", State.STOPPED,  State.RUNNING),
    ("error",    State.STOPPED,  State.HALTED),
    ("error",    State.RUNNING,  State.HALTED),
]

NO_CHANGE = [
    ("add",      State.STOPPED),
    ("add",      State.RUNNING),
    ("add",      State.HALTED),
    ("reset",    State.DISABLED),
    ("reset",    State.STOPPED),
    ("reset",    State.RUNNING),
    ("announce", State.RUNNING),
    ("announce", State.DISABLED),
    ("announce", State.HALTED),
    ("error",    State.DISABLED),
    ("error",    State.HALTED),
]


def apply_event(port, event, sender):
    if event == "add":
        port.command(add=1 << sender)
    elif event == "drop":
        port.command(drop=1 << sender)
    elif event == "drop_add":
        port.command(drop=1 << sender, add=1 << sender)
    elif event == "reset":
        port.command(reset=1 << sender)
    elif event == "announce":
        port.announce(sender, 0x200, 4)
    else:
        port.protocol_error(sender)


@pytest.mark.parametrize("event,before,after", TRANSITIONS)
def test_transition(event, before, after):
    _, port = port_with()
    bring_to(port, 5, before)
    apply_event(port, event, 5)
    assert port.senders[5].state == after


@pytest.mark.parametrize("event,state", NO_CHANGE)
def test_event_leaves_state(event, state):
    _, port = port_with()
    bring_to(port, 5, state)
    epoch = port.senders[5].epoch
    queued = len(port.senders[5].queue)
    apply_event(port, event, 5)
    assert port.senders[5].state == state
    if event in ("add", "reset", "error"):
        assert port.senders[5].epoch == epoch
    if event == "announce" and state == State.RUNNING:
        assert len(port.senders[5].queue) == queued + 1


def test_command_touches_only_masked_senders():
    _, port = port_with(1, 2)
    port.command(drop=1 << 1, add=1 << 7)
    states = [port.senders[s].state for s in (1, 2, 7)]
    assert states == [State.DISABLED, State.STOPPED, State.STOPPED]


def test_announcement_in_cycle_of_drop_is_hint():
    _, port = port_with(3)
    port.announce(3, 0, 4)
    port.cycle(command=Command(drop=1 << 3), announcements=((3, Descriptor(0, 4)),))
    assert port.senders[3].state == State.DISABLED
    assert port.counters["HINT_COUNT"] == 1
    assert len(port.senders[3].queue) == 0


def test_announcement_in_cycle_of_add_is_queued():
    _, port = port_with()
    port.cycle(command=Command(add=1 << 3), announcements=((3, Descriptor(0, 4)),))
    assert port.senders[3].state == State.RUNNING
    assert len(port.senders[3].queue) == 1


def test_error_and_reset_in_one_cycle():
    _, port = port_with(4)
    port.announce(4, 0, 4)
    epoch = port.senders[4].epoch
    port.cycle(command=Command(reset=1 << 4), errors=(4,))
    assert port.senders[4].state == State.STOPPED
    assert port.senders[4].epoch == (epoch + 2) % 256


def test_reset_before_announcement_in_one_cycle():
    _, port = port_with(4)
    port.protocol_error(4)
    port.cycle(command=Command(reset=1 << 4), announcements=((4, Descriptor(0, 4)),))
    assert port.senders[4].state == State.RUNNING
    assert port.counters["HINT_COUNT"] == 0


def test_failing_data_in_cycle_of_drop_and_add_is_stale():
    _, port = port_with(6)
    port.announce(6, 0, 64)
    old = port.senders[6].epoch
    frame = model.data_frame(6, old, offset=5, beats=2)
    port.cycle(command=Command(drop=1 << 6, add=1 << 6), frames=(frame,))
    assert port.senders[6].state == State.STOPPED
    assert port.counters["STALE_COUNT"] == 2
    assert port.counters["ERROR_COUNT"] == 0


def test_epoch_advances_on_add_drop_halt_and_reset():
    _, port = port_with()
    epochs = [port.senders[9].epoch]
    for event in ("add", "error", "reset", "drop"):
        apply_event(port, event, 9)
        epochs.append(port.senders[9].epoch)
    assert epochs == [0, 1, 2, 3, 4]


def test_drop_and_add_advance_epoch_by_two():
    _, port = port_with(9)
    epoch = port.senders[9].epoch
    port.command(drop=1 << 9, add=1 << 9)
    assert port.senders[9].epoch == (epoch + 2) % 256


def test_epoch_wraps_at_eight_bits():
    _, port = port_with()
    port.load_epoch_base(255)
    port.command(add=1 << 2)
    assert port.senders[2].epoch == 0


def test_epoch_base_loads_every_sender():
    engine, port = port_with(0)
    assert engine.write(0x800 + 4 * 0x03, 0x1A7) == "OKAY"
    assert {s.epoch for s in port.senders} == {0xA7}
    assert port.read(0x03) == 0xA7


def test_epoch_event_empties_queue_and_restarts_message():
    _, port = port_with(1)
    port.announce(1, 0x1000, 200)
    port.announce(1, 0x2000, 10)
    first = port.grant()
    assert first.offset == 0
    port.command(drop=1 << 1, add=1 << 1)
    assert len(port.senders[1].queue) == 0
    port.announce(1, 0x3000, 100)
    grant = port.grant()
    assert (grant.offset, grant.beats, grant.epoch) == (0, 64, port.senders[1].epoch)
    assert port.answer(first).outcome == "stale"
    assert port.answer(grant).outcome == "landed"
    assert port.writes[-1].address == (0x3000 + 63) * 64


def test_announcement_to_disabled_or_halted_is_hint():
    _, port = port_with(2)
    port.protocol_error(2)
    port.announce(2, 0, 4)
    port.announce(3, 0, 4)
    assert port.counters["HINT_COUNT"] == 2
    assert [len(port.senders[s].queue) for s in (2, 3)] == [0, 0]
    assert port.senders[2].state == State.HALTED


def test_ninth_descriptor_is_protocol_error():
    _, port = port_with(0)
    for n in range(8):
        port.announce(0, 0x100 * n, 4)
    assert port.senders[0].state == State.RUNNING
    port.announce(0, 0x900, 4)
    assert port.senders[0].state == State.HALTED
    assert port.counters["ERROR_COUNT"] == 1
    assert len(port.senders[0].queue) == 0


def test_error_of_disabled_sender_only_counts():
    _, port = port_with()
    port.protocol_error(8)
    assert port.senders[8].state == State.DISABLED
    assert port.senders[8].epoch == 0
    assert port.counters["ERROR_COUNT"] == 1


# ==============================================================================
# EPOCH_BASE in mid-message (abandoned message, own value, returns)
# ==============================================================================

def sender_in_mid_message():
    engine, port = port_with(0)
    port.announce(0, 0x1000, 200)
    port.announce(0, 0x2000, 10)
    first = port.grant()
    assert (first.epoch, first.offset, first.beats) == (1, 0, 64)
    return engine, port, first


def test_epoch_base_stops_grants_of_current_message():
    engine, port, first = sender_in_mid_message()
    port.write(0x03, 0x80)
    assert port.grant() is None
    assert (port.senders[0].outstanding, port.link_count) == (64, 64)
    assert engine.pool.free == FREE_BEATS - 64

    assert port.answer(first).outcome == "stale"
    assert port.counters["STALE_COUNT"] == 64
    assert port.grant() is None
    assert (port.senders[0].outstanding, port.link_count) == (64, 64)
    assert engine.pool.free == FREE_BEATS - 64


@pytest.mark.parametrize("event", ["drop", "error"])
def test_abandoned_message_stays_until_drop_or_halt(event):
    engine, port, first = sender_in_mid_message()
    port.write(0x03, 0x80)
    port.answer(first)
    assert port.grant() is None
    assert port.senders[0].state == State.RUNNING
    assert len(port.senders[0].queue) == 2

    apply_event(port, event, 0)
    assert len(port.senders[0].queue) == 0
    assert (port.link_count, engine.pool.free) == (0, FREE_BEATS)


def test_epoch_base_after_landing_starts_next_message():
    engine, port, first = sender_in_mid_message()
    assert port.answer(first).outcome == "landed"
    port.write(0x03, 0x80)
    context = port.senders[0]
    assert len(context.queue) == 1
    assert (context.message.base, context.message.length) == (0x2000, 10)

    grant = port.grant()
    assert (grant.epoch, grant.offset, grant.beats) == (0x80, 0, 10)
    assert port.answer(grant).outcome == "landed"
    assert port.writes[-1].address == (0x2000 + 9) * 64
    assert len(context.queue) == 0
    assert engine.pool.free == FREE_BEATS - 74


def test_epoch_base_ends_message_not_yet_granted():
    _, port = port_with(0)
    port.announce(0, 0x1000, 200)
    port.announce(0, 0x2000, 10)
    port.write(0x03, 0x80)
    assert len(port.senders[0].queue) == 1
    grant = port.grant()
    assert (grant.epoch, grant.offset, grant.beats) == (0x80, 0, 10)


def test_pick_in_flight_at_epoch_base_returns_debit_and_message_ends():
    engine, port = port_with(0)
    port.announce(0, 0x1000, 200)
    port.announce(0, 0x2000, 10)
    assert port.pick() is not None
    port.write(0x03, 0x80)
    assert port.compute() is None
    assert engine.pool.free == FREE_BEATS
    assert port.counters["GRANT_COUNT"] == 0

    grant = port.grant()
    assert (grant.epoch, grant.offset, grant.beats) == (0x80, 0, 10)


def test_new_epoch_data_of_abandoned_message_is_protocol_error():
    engine, port, _ = sender_in_mid_message()
    port.write(0x03, 0x80)
    assert port.receive_data(0, 0x80, 0, 64).outcome == "error"
    assert port.senders[0].state == State.HALTED
    assert port.writes == []
    assert port.counters["ERROR_COUNT"] == 1
    assert (port.link_count, engine.pool.free) == (0, FREE_BEATS)


def test_epoch_base_of_own_value_changes_nothing():
    engine, port = port_with(0, 1)
    port.command(drop=0b10, add=0b10)
    assert [port.senders[s].epoch for s in (0, 1)] == [1, 3]
    for s in (0, 1):
        port.announce(s, 0x1000 * (s + 1), 128)
    land_all(port, [port.grant(), port.grant()])

    assert engine.write(0x800 + 4 * 0x03, 1) == "OKAY"
    later = drain(port)
    assert [(g.sender, g.epoch, g.offset) for g in later] == [(0, 1, 64)]
    land_all(port, later)
    assert [len(port.senders[s].queue) for s in (0, 1)] == [0, 0]
    assert (port.link_count, engine.pool.free) == (0, FREE_BEATS - 192)


def test_counts_return_after_epoch_base_in_mid_message():
    engine, port = port_with()
    rng = random.Random(17)
    in_flight = []
    for _ in range(400):
        sender = rng.randrange(4)
        action = rng.randrange(6)
        if action == 0:
            port.write(0x03, rng.randrange(256))
        elif action == 1:
            port.command(drop=1 << sender, add=1 << sender)
        elif action == 2:
            port.announce(sender, rng.randrange(1 << 20), rng.randrange(1, 300))
        elif action in (3, 4):
            grant = port.grant()
            if grant:
                in_flight.append(grant)
        elif in_flight:
            port.answer(in_flight.pop(rng.randrange(len(in_flight))))
    port.command(drop=0xF)
    for grant in in_flight:
        assert port.answer(grant).outcome == "stale"
    landed = port.counters["LANDED_COUNT"]
    assert port.link_count == 0
    assert engine.pool.free == FREE_BEATS - landed


# ==============================================================================
# Returns of beats (stale data, drop, halt, stale grants)
# ==============================================================================

def test_stale_data_returns_nothing():
    engine, port = port_with(0)
    port.announce(0, 0, 100)
    grant = port.grant()
    port.command(drop=1)
    free = engine.pool.free
    assert port.answer(grant).outcome == "stale"
    assert engine.pool.free == free
    assert port.counters["STALE_COUNT"] == 64
    assert port.link_count == 0


def test_drop_returns_outstanding_to_pool_and_link():
    engine, port = port_with(0, 1)
    port.announce(0, 0, 100)
    port.announce(1, 0, 30)
    drain(port)
    assert port.link_count == 130
    port.command(drop=0b11)
    assert engine.pool.free == FREE_BEATS
    assert port.link_count == 0
    assert [port.senders[s].outstanding for s in (0, 1)] == [0, 0]


def test_halt_returns_outstanding():
    engine, port = port_with(0)
    port.announce(0, 0, 100)
    grants = drain(port)
    port.answer(grants[0])
    assert port.link_count == 36
    port.protocol_error(0)
    assert port.link_count == 0
    assert engine.pool.free == FREE_BEATS - 64


def test_counts_return_after_repeated_drop_halt_and_add():
    engine, port = port_with()
    rng = random.Random(11)
    in_flight = []
    for _ in range(400):
        sender = rng.randrange(4)
        action = rng.randrange(6)
        if action == 0:
            port.command(drop=1 << sender, add=1 << sender)
        elif action == 1:
            port.protocol_error(sender)
        elif action == 2:
            port.command(reset=1 << sender, add=1 << sender)
        elif action == 3:
            port.announce(sender, rng.randrange(1 << 20), rng.randrange(1, 300))
        elif action == 4:
            grant = port.grant()
            if grant:
                in_flight.append(grant)
        elif in_flight:
            port.answer(in_flight.pop(rng.randrange(len(in_flight))))
    port.command(drop=0xF)
    for grant in in_flight:
        assert port.answer(grant).outcome == "stale"
    landed = port.counters["LANDED_COUNT"]
    assert port.link_count == 0
    assert engine.pool.free == FREE_BEATS - landed


def test_stale_grant_returns_whole_debit():
    engine, port = port_with(0)
    port.announce(0, 0, 10)
    assert port.pick() is not None
    port.command(drop=1, add=1)
    assert port.compute() is None
    assert engine.pool.free == FREE_BEATS
    assert port.sent == []
    assert port.counters["GRANT_COUNT"] == 0


def test_grant_computed_before_command_is_sent_and_its_data_is_stale():
    engine, port = port_with(0)
    port.announce(0, 0, 10)
    grant = port.grant()
    port.command(drop=1, add=1)
    assert port.sent == [grant]
    assert port.answer(grant).outcome == "stale"
    assert engine.pool.free == FREE_BEATS


# ==============================================================================
# Scheduling (messages, eligibility, chunks, weighted round robin)
# ==============================================================================

def test_one_message_in_progress_per_sender():
    _, port = port_with(0)
    port.announce(0, 0x100, 64)
    port.announce(0, 0x200, 64)
    first = port.grant()
    assert port.grant() is None
    port.answer(first)
    second = port.grant()
    assert (second.offset, port.senders[0].message.base) == (0, 0x200)


def test_last_chunk_masks_sender_until_next_message():
    _, port = port_with(0)
    port.announce(0, 0x100, 3)
    port.announce(0, 0x200, 3)
    assert port.pick() is not None
    assert port.pick() is None
    grant = port.compute()
    assert grant.beats == 3
    port.answer(grant)
    assert port.pick() is not None


def test_other_senders_stay_eligible_during_message():
    _, port = port_with(0, 1)
    port.announce(0, 0, 5)
    port.announce(1, 0, 5)
    grants = drain(port)
    assert [g.sender for g in grants] == [0, 1]


def test_descriptors_granted_in_announcement_order():
    _, port = port_with(0)
    for base in (0x10, 0x20, 0x30):
        port.announce(0, base, 2)
    bases = []
    for _ in range(3):
        bases.append(port.senders[0].message.base)
        port.answer(port.grant())
    assert bases == [0x10, 0x20, 0x30]


def test_outstanding_limit_for_pick():
    _, port = port_with(0)
    port.write(0x20, 0xF)
    port.announce(0, 0, 1000)
    grants = drain(port)
    assert sum(g.beats for g in grants) == 256 - 64
    assert port.senders[0].outstanding == 192


def test_picks_in_flight_count_toward_limits():
    _, port = port_with(0)
    port.write(0x20, 0xF)
    port.announce(0, 0, 1000)
    picks = 0
    while port.pick() is not None:
        picks += 1
    assert picks == 3
    while port.pending:
        port.compute()
    assert port.senders[0].outstanding <= 255
    assert port.sender_status(0) >> 16 & 0xFF == 192


def test_link_limit():
    _, port = port_with(0, 1, 2)
    port.write(0x02, 0x12345)
    assert port.read(0x02) == 0x2345
    port.write(0x02, 128)
    for s in (0, 1, 2):
        port.announce(s, 0, 64)
    grants = drain(port)
    assert len(grants) == 2
    assert port.link_count == 128
    port.answer(grants[0])
    assert port.grant() is not None


def test_link_limit_counts_picks_in_flight():
    _, port = port_with(0, 1, 2)
    port.write(0x02, 128)
    for s in (0, 1, 2):
        port.announce(s, 0, 64)
    assert port.pick() is not None
    assert port.pick() is not None
    assert port.pick() is None


def test_pick_needs_pool_room():
    engine, port = port_with(0, free=1280 + 63)
    port.announce(0, 0, 10)
    assert port.grant() is None
    engine.occupancy(load=False, beats=1)
    assert port.grant() is not None


@pytest.mark.parametrize("length,token,expected", [
    (200, 64, [64, 64, 64, 8]),
    (10,  64, [10]),
    (100, 32, [32, 32, 32, 4]),
    (3,   1,  [1, 1, 1]),
])
def test_chunk_sizes(length, token, expected):
    engine, port = port_with(0)
    port.write(0x01, token)
    port.announce(0, 0, length)
    sizes = []
    offsets = []
    while True:
        grant = port.grant()
        if grant is None:
            break
        sizes.append(grant.beats)
        offsets.append(grant.offset)
        port.answer(grant)
    assert sizes == expected
    assert offsets == [sum(expected[:n]) for n in range(len(expected))]
    assert port.read(0x14) == len(expected)
    assert engine.pool.free == FREE_BEATS - length


def test_pick_debits_64_and_compute_returns_rest():
    engine, port = port_with(0)
    port.announce(0, 0, 10)
    port.pick()
    assert engine.pool.free == FREE_BEATS - 64
    port.compute()
    assert engine.pool.free == FREE_BEATS - 10


@pytest.mark.parametrize("value", [0, 65, 127, 0x80])
def test_token_size_ignores_values_out_of_range(value):
    _, port = port_with()
    port.write(0x01, 40)
    port.write(0x01, value)
    assert port.read(0x01) == 40


def test_round_robin_in_index_order_with_wrap():
    _, port = port_with(2, 40, 63)
    for s in (63, 2, 40):
        port.announce(s, 0, 64 * 3)
    order = [g.sender for g in drain(port)]
    assert order[:6] == [2, 40, 63, 2, 40, 63]


def test_round_robin_weights():
    _, port = port_with(0, 1, 2)
    port.write(0x20, 0x213)
    for s in (0, 1, 2):
        port.announce(s, 0, 64 * 12)
    port.write(0x02, 0xFFFF)
    order = []
    for _ in range(12):
        grant = port.grant()
        order.append(grant.sender)
        port.answer(grant)
    assert order == [0, 0, 0, 1, 2, 2] * 2


def test_weight_zero_acts_as_one():
    _, port = port_with(0, 1)
    port.write(0x20, 0x00)
    port.announce(0, 0, 64 * 4)
    port.announce(1, 0, 64 * 4)
    order = []
    for _ in range(4):
        grant = port.grant()
        order.append(grant.sender)
        port.answer(grant)
    assert order == [0, 1, 0, 1]


def test_round_robin_moves_on_when_head_not_eligible():
    _, port = port_with(0, 1)
    port.write(0x20, 0x44)
    port.announce(0, 0, 64)
    port.announce(1, 0, 64 * 4)
    order = [g.sender for g in drain(port)]
    assert order[:2] == [0, 1]


# ==============================================================================
# Pool (arithmetic, reserve, debit loop, load exchange)
# ==============================================================================

def test_pool_room_threshold():
    engine = loaded_engine(free=1280 + 64)
    assert engine.pool.room()
    engine.write(0x00C, 1281)
    assert not engine.pool.room()


def all_ports_picking(reserve, cycles=12):
    loop = PoolLoop(reserve=reserve, free=reserve + 64)
    for _ in range(cycles):
        loop.step([loop.may_pick(p) for p in range(4)])
    return loop


def test_reserve_covers_unseen_picks():
    assert all_ports_picking(64 * (4 * model.DEBIT_LOOP - 1)).lowest_free == 0
    assert all_ports_picking(64 * (4 * model.DEBIT_LOOP - 2)).lowest_free < 0
    assert model.POOL_RESERVE_RESET >= 64 * (4 * model.DEBIT_LOOP - 1)


def test_debit_loop_is_three_cycles():
    loop = PoolLoop(reserve=0, free=64)
    seen = []
    for cycle in range(6):
        seen.append(loop.may_pick(0))
        loop.step([cycle == 0, False, False, False])
    assert seen == [True, True, True, False, False, False]
    assert seen.index(False) == model.DEBIT_LOOP


def test_occupancy_latency():
    loop = PoolLoop(reserve=0, free=63)
    seen = []
    for cycle in range(5):
        seen.append(loop.may_pick(0))
        loop.step([False] * 4, credit=(cycle == 0, False, 1))
    assert seen.index(True) == model.OCCUPANCY_LATENCY


def test_credit_returns_and_debits_in_one_cycle():
    loop = PoolLoop(reserve=0, free=1000)
    loop.step([True, True, False, False], returns=[0, 0, 0, 0])
    loop.step([False] * 4, returns=[10, 0, 5, 0], credit=(True, False, 7))
    loop.step([False] * 4)
    assert loop.free == 1000 - 128 + 15 + 7


def test_load_with_debits_in_one_cycle():
    loop = PoolLoop(reserve=0, free=0)
    loop.occ_request = True
    loop.step([False] * 4, credit=(True, True, 500))
    loop.step([False] * 4)
    assert (loop.free, loop.occ_request) == (500, False)
    loop.occ_request = True
    loop.debit_register = [1, 0, 0, 0]
    loop.return_register = [0, 9, 0, 0]
    loop.credit_register = (True, True, 300)
    loop.step([False] * 4)
    assert loop.free == 300 + 9 - 64


def test_load_exchange_after_core_reset():
    engine = loaded_engine()
    engine.core_reset()
    assert engine.read(0x010) == ("OKAY", 1)
    engine.occupancy(load=False, beats=500)
    assert engine.pool.free == 0
    engine.occupancy(load=True, beats=3000)
    assert (engine.pool.free, engine.pool.occ_request) == (3000, False)
    engine.occupancy(load=True, beats=10)
    assert engine.pool.free == 3000
    engine.occupancy(load=False, beats=20)
    assert engine.read(0x008) == ("OKAY", 3020)


def test_no_pick_while_load_awaited():
    engine = Engine()
    port = engine.ports[0]
    port.command(add=1)
    port.announce(0, 0, 10)
    assert port.grant() is None
    engine.occupancy(load=True, beats=5000)
    assert port.grant() is not None


def test_core_reset_state():
    engine, port = port_with(0, 1)
    port.announce(0, 0, 100)
    drain(port)
    port.write(0x01, 7)
    port.write(0x03, 0x55)
    engine.core_reset()
    port = engine.ports[0]
    assert {(s.state, s.epoch, s.outstanding, len(s.queue)) for s in port.senders} == \
        {(State.DISABLED, 0, 0, 0)}
    assert (port.link_count, engine.pool.free, engine.pool.occ_request) == (0, 0, True)
    assert port.read(0x01) == 64
    assert set(port.counters.values()) == {0}


# ==============================================================================
# Data landing (checks, addresses, faults, NoC drop)
# ==============================================================================

def test_address_and_byte_enables():
    _, port = port_with(0)
    base = (1 << 42) - 2
    port.announce(0, base, 4)
    grant = port.grant()
    port.answer(grant, empty=5)
    addresses = [w.address for w in port.writes]
    assert addresses == [((base + i) % (1 << 42)) * 64 for i in range(4)]
    assert addresses[2] == 0
    assert [w.byte_enable for w in port.writes[:3]] == [(1 << 64) - 1] * 3
    assert port.writes[3].byte_enable == (1 << 59) - 1
    assert port.writes[0].data == model.payload_pattern(0, 0, 0)


CHECKS = [
    ("disabled",      "stale"),
    ("old_epoch",     "stale"),
    ("stopped",       "error"),
    ("offset",        "error"),
    ("beyond_grant",  "error"),
    ("beyond_length", "error"),
    ("good",          "landed"),
]


@pytest.mark.parametrize("case,outcome", CHECKS)
def test_landing_checks(case, outcome):
    _, port = port_with(0)
    port.write(0x01, 8)
    port.announce(0, 0x40, 12)
    grant = port.grant()
    epoch, offset, beats = grant.epoch, grant.offset, grant.beats
    if case == "disabled":
        port.command(drop=1)
        epoch = port.senders[0].epoch
    elif case == "old_epoch":
        epoch = (epoch - 1) % 256
    elif case == "stopped":
        port.command(drop=1, add=1)
        epoch = port.senders[0].epoch
    elif case == "offset":
        offset = 1
    elif case == "beyond_grant":
        beats = 9
    elif case == "beyond_length":
        port.write(0x01, 64)
        port.answer(grant)
        second = port.grant()
        offset, beats = second.offset, 5
    result = port.receive_data(0, epoch, offset, beats)
    assert result.outcome == outcome
    halted = port.senders[0].state == State.HALTED
    assert halted == (outcome == "error")
    assert port.counters["ERROR_COUNT"] == int(outcome == "error")
    assert port.counters["STALE_COUNT"] == (beats if outcome == "stale" else 0)


def test_back_to_back_frames_checked_against_state_left():
    _, port = port_with(0)
    port.write(0x01, 4)
    port.write(0x20, 0x2)
    port.announce(0, 0, 8)
    first, second = port.grant(), port.grant()
    assert port.answer(first).outcome == "landed"
    assert port.answer(first).outcome == "error"
    assert port.answer(second).outcome == "stale"


def test_landed_message_frees_slot_and_loads_next():
    _, port = port_with(0)
    port.announce(0, 0x10, 2)
    port.announce(0, 0x90, 3)
    assert len(port.senders[0].queue) == 2
    port.answer(port.grant())
    assert len(port.senders[0].queue) == 1
    assert (port.senders[0].message.base, port.senders[0].message.length) == (0x90, 3)


def test_malformed_payload_cuts_frame_and_halts():
    engine, port = port_with(0)
    port.announce(0, 0, 64)
    grant = port.grant()
    result = port.answer(grant, fault_at=10)
    assert (result.outcome, result.landed) == ("error", 10)
    assert len(port.writes) == 10
    assert port.senders[0].state == State.HALTED
    assert port.link_count == 0
    assert engine.pool.free == FREE_BEATS - 10


@pytest.mark.parametrize("payload_beats,landed", [(3, 2), (6, 5)])
def test_payload_length_mismatch_is_error(payload_beats, landed):
    _, port = port_with(0)
    port.announce(0, 0, 5)
    grant = port.grant()
    frame = model.data_frame(0, grant.epoch, 0, 5, payload_beats=payload_beats)
    result = port.receive_frame(frame)
    assert (result.outcome, result.landed) == ("error", landed)
    assert port.senders[0].state == State.HALTED


def test_faults_of_a_stale_frame_are_not_errors():
    _, port = port_with(0)
    port.announce(0, 0, 4)
    grant = port.grant()
    frame = model.data_frame(0, (grant.epoch + 1) % 256, 0, 4, error_at=1)
    assert port.receive_frame(frame).outcome == "stale"
    assert port.senders[0].state == State.RUNNING
    assert port.counters["ERROR_COUNT"] == 0


@pytest.mark.parametrize("beats, received, counted", [(4, 4, 4), (4, 2, 4), (4, 6, 4),
                                                     (0, 2, 2), (200, 3, 3)])
def test_stale_count_of_a_stale_frame(beats, received, counted):
    _, port = port_with(0)
    port.announce(0, 0, 4)
    grant = port.grant()
    frame = model.data_frame(0, (grant.epoch + 1) % 256, 0, beats, payload_beats=received)
    assert port.receive_frame(frame).outcome == "stale"
    assert port.counters["STALE_COUNT"] == counted
    assert port.counters["ERROR_COUNT"] == 0


def unknown_type():
    frame = model.announce_frame(0, Descriptor(0, 4))
    data = bytearray(frame[0].data)
    data[12:14] = b"\x08\x00"
    return [RxBeat(bytes(data), sop=True, eop=True)]


@pytest.mark.parametrize("frame_kind", ["unknown_type", "unknown_sender"])
def test_foreign_frames_count_as_malformed(frame_kind):
    _, port = port_with(0)
    if frame_kind == "unknown_type":
        frame = unknown_type()
    else:
        frame = model.announce_frame(0, Descriptor(0, 4))
        data = bytearray(frame[0].data)
        data[15] = 64
        frame = [RxBeat(bytes(data), sop=True, eop=True)]
    assert port.receive_frame(frame).outcome == "malformed"
    assert port.counters["MALFORMED_COUNT"] == 1
    assert port.counters["ERROR_COUNT"] == 0
    assert port.senders[0].state == State.STOPPED


def header_with(op=model.OP_DATA, beats=None, eop=False, error=False):
    frame = model.data_frame(0, 1, 0, 1)
    data = bytearray(frame[0].data)
    data[14] = op
    if beats is not None:
        data[20] = beats
    return [RxBeat(bytes(data), sop=True, eop=eop, error=error)] + frame[1:]


def two_beat_announce():
    beat = model.announce_frame(0, Descriptor(0, 4))[0]
    return [RxBeat(beat.data, sop=True), RxBeat(bytes(64), eop=True)]


MALFORMED = {
    "grant_opcode":     lambda: header_with(op=model.OP_GRANT),
    "long_announce":    two_beat_announce,
    "zero_length":      lambda: model.announce_frame(0, Descriptor(0x55, 0)),
    "header_eop":       lambda: header_with(eop=True),
    "zero_beats":       lambda: header_with(beats=0),
    "too_many_beats":   lambda: header_with(beats=65),
    "header_error":     lambda: header_with(error=True),
}


@pytest.mark.parametrize("name", MALFORMED)
def test_malformed_frame_of_known_sender_is_protocol_error(name):
    _, port = port_with(0)
    port.announce(0, 0, 1)
    grant = port.grant()
    assert (grant.epoch, grant.offset, grant.beats) == (1, 0, 1)
    assert port.receive_frame(MALFORMED[name]()).outcome == "error"
    assert port.senders[0].state == State.HALTED
    assert port.counters["ERROR_COUNT"] == 1
    assert port.counters["MALFORMED_COUNT"] == 0
    assert port.writes == []


def test_noc_rule_window():
    ready = [True] * 600
    for cycle in (0, 1, 2, 3, 260):
        ready[cycle] = False
    assert model.noc_rule_holds(ready)
    ready[260] = True
    ready[259] = False
    assert not model.noc_rule_holds(ready)

    ready = [True] * 600
    for cycle in (10, 11, 12, 13, 280, 281, 282, 283):
        ready[cycle] = False
    assert model.noc_rule_holds(ready)
    ready[270] = False
    assert not model.noc_rule_holds(ready)


def test_noc_rule_keeps_backlog_within_port_buffer():
    rng = random.Random(3)
    cycles = 6000
    arrivals = model.full_rate_arrivals(cycles)
    for _ in range(40):
        ready = [True] * cycles
        cycle = rng.randrange(20)
        while cycle < cycles:
            burst = rng.randint(1, model.NOC_LOW_LIMIT)
            for low in range(cycle, min(cycles, cycle + burst)):
                ready[low] = False
            cycle += model.NOC_WINDOW + rng.randrange(3)
        assert model.noc_rule_holds(ready)
        assert model.noc_backlog(arrivals, ready) <= model.PORT_BUFFER_BEATS
    ready = [True] * cycles
    for low in range(100, 100 + model.NOC_LOW_LIMIT + 1):
        ready[low] = False
    assert model.noc_backlog(arrivals, ready) > model.PORT_BUFFER_BEATS


def test_noc_drop_cuts_frame_halts_and_returns():
    engine, port = port_with(0)
    port.announce(0, 0, 64)
    grant = port.grant()
    result = port.answer(grant, noc_drop_at=20)
    assert (result.outcome, result.landed) == ("noc_drop", 20)
    assert len(port.writes) == 20
    assert port.counters["NOC_DROP_COUNT"] == 44
    assert port.senders[0].state == State.HALTED
    assert port.link_count == 0
    assert engine.pool.free == FREE_BEATS - 20


# ==============================================================================
# Frames and registers
# ==============================================================================

def test_grant_frame_layout():
    engine = loaded_engine()
    port = engine.ports[2]
    port.command(add=1 << 5)
    port.write(0x04, 0x33445566)
    port.write(0x05, 0x1122)
    port.write(0x06, 0xFFFFFFFF)
    port.write(0x07, 0x3FF)
    port.announce(5, 0, 300)
    drain(port)
    grant = port.sent[-1]
    frame = grant.frame(port.local_mac, port.remote_prefix)
    assert len(frame) == 64
    assert frame[0:6] == bytes.fromhex("ffffffffffc5")
    assert frame[6:12] == bytes.fromhex("112233445566")
    assert frame[12:16] == bytes([0x88, 0xB5, 0x03, 5])
    assert frame[16:21] == bytes([grant.epoch, 2, 0x80, 0x00, 64])
    assert frame[21:] == bytes(43)


def test_spine_registers():
    engine = Engine()
    assert engine.read(0x000) == ("OKAY", 0x50544531)
    assert engine.read(0x00C) == ("OKAY", 1280)
    assert engine.read(0x010) == ("OKAY", 1)
    assert engine.write(0x004, 0xDEADBEEF) == "OKAY"
    assert engine.read(0x004) == ("OKAY", 0xDEADBEEF)


@pytest.mark.parametrize("address,size", [(0x014, 2), (0x7FC, 2), (0x004, 1), (0x804, 0)])
def test_ahb_error_responses(address, size):
    engine = Engine()
    assert engine.read(address, size) == ("ERROR", 0)
    assert engine.write(address, 1, size) == "ERROR"


def test_port_space_without_register_reads_zero():
    engine = Engine()
    for word in (0x0F, 0x1A, 0x28, 0x7F):
        assert engine.write(0xA00 + 4 * word, 0x1234) == "OKAY"
        assert engine.read(0xA00 + 4 * word) == ("OKAY", 0)
    assert engine.read(0xA00) == ("OKAY", 1 | 64 << 8)
    assert engine.read(0xE00) == ("OKAY", 3 | 64 << 8)


def test_counters_saturate_and_clear_on_write():
    _, port = port_with()
    for _ in range(3):
        port.receive_data(0, 0, 0, 64)
    port.counters["STALE_COUNT"] = 0xFFF0
    port.receive_data(0, 0, 0, 64)
    assert port.read(0x11) == 0xFFFF
    port.read(0x11)
    assert port.read(0x11) == 0xFFFF
    port.write(0x11, 0x1234)
    assert port.read(0x11) == 0


def test_command_register_applies_staged_masks():
    engine, port = port_with()
    base = 0x800
    engine.write(base + 4 * 0x0B, 1 << 31)
    engine.write(base + 4 * 0x0A, 1)
    assert port.senders[63].state == State.DISABLED
    engine.write(base + 4 * 0x0E, 0)
    assert port.senders[63].state == State.DISABLED
    engine.write(base + 4 * 0x0E, 1)
    assert (port.senders[0].state, port.senders[63].state) == (State.STOPPED, State.STOPPED)
    assert engine.read(base + 4 * 0x0B) == ("OKAY", 1 << 31)
    assert engine.read(base + 4 * 0x0E) == ("OKAY", 0)


def test_sender_status_fields():
    _, port = port_with(33)
    port.announce(33, 0, 100)
    port.announce(33, 0, 100)
    port.grant()
    port.write(0x18, 33)
    status = port.read(0x19)
    assert status & 3 == State.RUNNING
    assert status >> 8 & 0xFF == 1
    assert status >> 16 & 0xFF == 64
    assert status >> 24 & 0xF == 2
    assert port.read(0x17) == 64


def test_weight_registers():
    _, port = port_with()
    assert port.read(0x27) == 0x11111111
    port.write(0x27, 0x87654321)
    assert [port.senders[s].weight for s in (56, 57, 63)] == [1, 2, 8]
    assert port.read(0x27) == 0x87654321


def test_ahb_error_while_core_in_reset():
    engine = Engine()
    engine.core_in_reset = True
    assert engine.read(0x000) == ("ERROR", 0)
    assert engine.write(0x800 + 4 * 0x0A, 1) == "ERROR"
    engine.core_in_reset = False
    assert engine.read(0x000) == ("OKAY", 0x50544531)


def test_fabric_reset_leaves_core_working():
    engine, port = port_with(0)
    port.announce(0, 0, 100)
    engine.write(0x004, 7)
    engine.fabric_reset()
    assert engine.read(0x004) == ("OKAY", 0)
    assert port.senders[0].state == State.RUNNING
    assert port.grant() is not None


# ==============================================================================
# Fixed latencies (section 12)
# ==============================================================================

def test_fixed_latencies_within_bounds():
    assert model.DATA_LATENCY <= model.DATA_BOUND
    assert model.OCCUPANCY_LATENCY <= model.OCCUPANCY_BOUND
    assert model.GRANT_LATENCY <= model.GRANT_BOUND
    assert model.GRANT_LATENCY == 4 + model.PICK_TO_TX
    assert model.OCCUPANCY_LATENCY == model.DEBIT_LOOP


# ==============================================================================
# Scenario replay (Murphi counterexamples)
# ==============================================================================

SCENARIO = """
# sender 0 dropped and re-added in mid-message
occ load 4000
command add=0x1
announce 0 base=0x100 length=100
grant
expect grant 0 offset=0 beats=64
cycle command drop=1 add=1 ; data 0 epoch=@-2 offset=64 beats=4
expect state 0 STOPPED
expect counter STALE_COUNT 4
answer 0
expect pool 4000
expect link 0
announce 0 base=0x200 length=2
grant
expect grant 0 offset=0 beats=2
answer 0
expect outstanding 0 0
expect counter LANDED_COUNT 2
expect read 0x85C 0
"""


def test_scenario_replay():
    Scenario().run(SCENARIO)


def test_scenario_rejects_failed_expectation_and_unknown_lines():
    with pytest.raises(ModelError):
        Scenario().run("occ load 10\nexpect pool 11\n")
    with pytest.raises(ModelError):
        Scenario().run("frobnicate 3\n")


@pytest.mark.parametrize("path", CASES or [None], ids=lambda p: p.name if p else "none")
def test_model_case(path):
    if path is None:
        pytest.skip("tests/cases holds no model_*.txt counterexample yet")
    model.run_scenario_file(path)
