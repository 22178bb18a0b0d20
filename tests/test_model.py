# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from kirkbean_ref import (  # noqa: E402
    Config,
    ContractError,
    Descriptor,
    Flit,
    Header,
    Stimulus,
    check,
    generate,
    main,
)


def scenario(specs, seed=1):
    draw = random.Random(seed)
    stimulus = Stimulus()
    entries = []
    cycle = 0
    for number, (pair, seq, segments, *start) in enumerate(specs):
        cycle = max([cycle] + start)
        descriptor = Descriptor(pair, seq, 0xA000 + number, segments * 64 - 7, 0x40 * number + 3)
        stimulus.descriptors[cycle] = descriptor.encode()
        payload = []
        for _ in range(segments):
            cycle += 1
            payload.append(draw.getrandbits(512))
            stimulus.payloads[cycle] = payload[-1]
        cycle += 1
        entries.append((descriptor, payload))
    return stimulus, entries


def flit(entry, index, cycle, context, **changes):
    descriptor, payload = entry
    fields = {
        "tag": descriptor.tag,
        "offset": (descriptor.stage_ptr + index) % (1 << 24),
        "context": context,
        "last": int(index == len(payload) - 1),
    }
    data = changes.pop("data", payload[index])
    fields.update(changes)
    return Flit(cycle, Header(**fields).encode(), data)


def whole(entry, first, context):
    return [flit(entry, index, first + index, context) for index in range(len(entry[1]))]


def caught(report, rule):
    print(f"planted {rule}: {[(item.rule, item.cycle) for item in report.violations]}")
    assert rule in report.rules, report.violations


def random_stimulus(seed, messages=60, pairs=8, num_ctx=4):
    draw = random.Random(seed)
    stimulus = Stimulus()
    next_seq = [0] * pairs
    owed = []
    sent = 0
    cycle = 0
    while sent < messages or owed:
        if owed and owed[0][0] < cycle and draw.random() < 0.8:
            stimulus.payloads[cycle] = draw.getrandbits(512)
            owed[0][1] -= 1
            if owed[0][1] == 0:
                owed.pop(0)
        if sent < messages and len(owed) < 32 and draw.random() < 0.4:
            pair = draw.randrange(pairs)
            seq = next_seq[pair] if draw.random() > 0.1 else (next_seq[pair] + 3) % (1 << 16)
            if seq == next_seq[pair]:
                next_seq[pair] = (seq + 1) % (1 << 16)
            length = draw.randint(1, 4 * 64)
            stimulus.descriptors[cycle] = Descriptor(pair, seq, draw.getrandbits(32), length, draw.getrandbits(24)).encode()
            owed.append([cycle, -(-length // 64)])
            sent += 1
        cycle += 1
    for context in range(num_ctx):
        for _ in range(draw.randint(1, 4)):
            first = draw.randrange(cycle + 200)
            stimulus.stall(context, first, first + draw.randint(1, 40))
    for returned in range(cycle + 3000):
        for context in range(num_ctx):
            if draw.random() < 0.3:
                stimulus.return_credit(context, returned)
    return stimulus


# Legal streams

def test_descriptor_and_header_fields():
    word = (5 << 0) | (7 << 10) | (0xDEADBEEF << 26) | (4096 << 58) | (0xABCDEF << 71) | (1 << 100)
    descriptor = Descriptor.decode(word)
    assert (descriptor.pair, descriptor.seq, descriptor.tag) == (5, 7, 0xDEADBEEF)
    assert (descriptor.length, descriptor.stage_ptr, descriptor.segments) == (4096, 0xABCDEF, 64)
    assert Descriptor(1, 0, 0, 0, 0).segments == 1
    assert Descriptor(1, 0, 0, 5000, 0).segments == 64
    header = Header.decode((1 << 62) | (9 << 56) | (0x123456 << 32) | 0xCAFE)
    assert (header.tag, header.offset, header.context, header.last, header.spare) == (0xCAFE, 0x123456, 9, 1, 0)


def test_legal_stream_passes():
    stimulus, entries = scenario([(0, 0, 2), (1, 0, 1), (0, 1, 3)])
    flits = whole(entries[0], 20, 0) + whole(entries[1], 22, 1) + whole(entries[2], 24, 0)
    report = check(stimulus, flits, complete=True)
    assert report.ok, report.violations
    assert report.registers["MSG_COUNT"] == 3
    assert report.registers["FLIT_COUNT"] == 6


@pytest.mark.parametrize("seed", range(12))
def test_generated_stream_passes(seed):
    config = Config(num_ctx=4, init_credits=4, stall_threshold=6)
    stimulus = random_stimulus(seed)
    flits = generate(stimulus, config)
    report = check(stimulus, flits, config, complete=True)
    print(f"seed {seed}: {len(flits)} flits, registers {report.registers}")
    assert report.ok, report.violations[:5]
    assert report.registers["DROP_COUNT"] > 0


def test_generated_streams_move_pairs():
    config = Config(num_ctx=4, init_credits=4, stall_threshold=6)
    moves = 0
    for seed in range(12):
        stimulus = random_stimulus(seed)
        moves += check(stimulus, generate(stimulus, config), config).registers["REBIND_COUNT"]
    assert moves > 0


def test_move_after_expired_stall_passes():
    config = Config(stall_threshold=10)
    stimulus, entries = scenario([(0, 0, 1), (0, 1, 1)])
    stimulus.stall(0, 30, 60)
    flits = whole(entries[0], 20, 0) + whole(entries[1], 50, 1)
    report = check(stimulus, flits, config, complete=True)
    assert report.ok, report.violations
    assert report.registers["REBIND_COUNT"] == 1


def test_payload_without_descriptor_breaks_contract():
    stimulus = Stimulus(payloads={3: 1})
    with pytest.raises(ContractError):
        check(stimulus, [])


# Planted violations, one rule each

def test_out_of_order_seq():
    stimulus, entries = scenario([(0, 0, 1), (0, 1, 1)])
    flits = whole(entries[1], 20, 0) + whole(entries[0], 22, 0)
    caught(check(stimulus, flits), "sequence-order")


def test_interleaved_messages_of_one_pair():
    stimulus, entries = scenario([(0, 0, 2), (0, 1, 1)])
    flits = [flit(entries[0], 0, 20, 0), flit(entries[1], 0, 21, 0), flit(entries[0], 1, 22, 0)]
    caught(check(stimulus, flits), "sequence-order")


def test_wrong_tag():
    stimulus, entries = scenario([(0, 0, 3)])
    flits = whole(entries[0], 20, 0)
    flits[1] = flit(entries[0], 1, 21, 0, tag=0xBAD)
    caught(check(stimulus, flits), "tag")


def test_wrong_offset():
    stimulus, entries = scenario([(0, 0, 2)])
    flits = [flit(entries[0], 0, 20, 0, offset=0x999), flit(entries[0], 1, 21, 0)]
    caught(check(stimulus, flits), "offset")


def test_wrong_last_flag():
    stimulus, entries = scenario([(0, 0, 2)])
    flits = [flit(entries[0], 0, 20, 0, last=1), flit(entries[0], 1, 21, 0)]
    caught(check(stimulus, flits), "last")


def test_wrong_data():
    stimulus, entries = scenario([(0, 0, 2)])
    flits = [flit(entries[0], 0, 20, 0), flit(entries[0], 1, 21, 0, data=12345)]
    caught(check(stimulus, flits), "data")


def test_segments_out_of_order():
    stimulus, entries = scenario([(0, 0, 2)])
    flits = [flit(entries[0], 1, 20, 0), flit(entries[0], 0, 21, 0)]
    caught(check(stimulus, flits), "segment-order")


def test_flit_of_dropped_descriptor():
    stimulus, entries = scenario([(0, 0, 1), (0, 5, 1), (0, 1, 1)])
    flits = whole(entries[0], 20, 0) + whole(entries[1], 22, 0) + whole(entries[2], 24, 0)
    report = check(stimulus, flits)
    caught(report, "drop")
    assert report.registers["DROP_COUNT"] == 1
    assert report.registers["ERROR_PAIR"] == 0


def test_move_with_outstanding_messages():
    config = Config(stall_threshold=4)
    stimulus, entries = scenario([(0, 0, 2), (0, 1, 1)])
    stimulus.stall(0, 16, 40)
    flits = [flit(entries[0], 0, 20, 0), flit(entries[1], 0, 30, 1), flit(entries[0], 1, 46, 0)]
    report = check(stimulus, flits, config)
    caught(report, "move")
    assert any("still has flits" in item.text for item in report.violations)


def test_move_without_expired_stall():
    config = Config(stall_threshold=10)
    stimulus, entries = scenario([(0, 0, 1), (0, 1, 1)])
    stimulus.stall(0, 30, 39)
    flits = whole(entries[0], 20, 0) + whole(entries[1], 50, 1)
    caught(check(stimulus, flits, config), "move")


def test_move_on_stale_stall():
    config = Config(stall_threshold=10)
    stimulus, entries = scenario([(0, 0, 1), (0, 1, 1, 200)])
    stimulus.stall(0, 130, 160)
    flits = whole(entries[0], 20, 0) + whole(entries[1], 220, 1)
    caught(check(stimulus, flits, config), "move")


def test_move_before_stall_expires():
    config = Config(stall_threshold=9)
    stimulus, entries = scenario([(0, 0, 1), (0, 1, 1)])
    stimulus.stall(0, 40, 49)
    flits = whole(entries[0], 20, 0) + whole(entries[1], 52, 1)
    caught(check(stimulus, flits, config), "move")
    assert check(stimulus, whole(entries[0], 20, 0) + whole(entries[1], 55, 1), config).ok


def test_move_with_rebind_disabled():
    config = Config(stall_threshold=10, rebind_en=False)
    stimulus, entries = scenario([(0, 0, 1), (0, 1, 1)])
    stimulus.stall(0, 30, 60)
    flits = whole(entries[0], 20, 0) + whole(entries[1], 50, 1)
    caught(check(stimulus, flits, config), "move")


def test_credit_overrun():
    config = Config(init_credits=2)
    stimulus, entries = scenario([(0, 0, 3)])
    caught(check(stimulus, whole(entries[0], 20, 0), config), "credit")


def test_credit_used_too_soon():
    config = Config(init_credits=2)
    stimulus, entries = scenario([(0, 0, 3)])
    stimulus.return_credit(0, 18)
    caught(check(stimulus, whole(entries[0], 20, 0), config), "credit")
    stimulus.credit_returns.clear()
    stimulus.return_credit(0, 17)
    assert check(stimulus, whole(entries[0], 20, 0), config).ok


def test_flit_during_stall():
    stimulus, entries = scenario([(0, 0, 3)])
    stimulus.stall(0, 16, 16)
    caught(check(stimulus, whole(entries[0], 20, 0)), "stall")
    stimulus.stalls.clear()
    stimulus.stall(0, 18, 30)
    assert check(stimulus, whole(entries[0], 20, 0)).ok


def test_flit_before_its_schedule():
    stimulus, entries = scenario([(0, 0, 1)])
    caught(check(stimulus, whole(entries[0], 7, 0)), "early")


def test_two_flits_in_one_cycle():
    stimulus, entries = scenario([(0, 0, 1), (1, 0, 1)])
    flits = whole(entries[0], 20, 0) + whole(entries[1], 20, 1)
    caught(check(stimulus, flits), "one-per-cycle")


def test_missing_flit():
    stimulus, entries = scenario([(0, 0, 2)])
    caught(check(stimulus, [flit(entries[0], 0, 20, 0)], complete=True), "missing")


def test_bad_header_format():
    stimulus, entries = scenario([(0, 0, 1)])
    caught(check(stimulus, [flit(entries[0], 0, 20, 40)], Config(num_ctx=32)), "format")


# Credit overflow, revision 1

def ceiling(report):
    print(f"losses {report.lost}, STATUS {report.registers['STATUS']:#x}")
    assert report.ok, report.violations
    return report


def test_lost_return_sets_credit_overflow():
    config = Config(num_ctx=4, init_credits=255, revision=1)
    stimulus = Stimulus()
    stimulus.return_credit(2, 10)
    report = ceiling(check(stimulus, [], config))
    assert report.lost == [(15, 2)]
    assert report.registers["STATUS"] == 0b10


def test_lost_returns_on_several_contexts():
    config = Config(num_ctx=4, init_credits=255, revision=1)
    stimulus, entries = scenario([(0, 0, 1)])
    stimulus.credit_returns[10] = 0b1101
    stimulus.return_credit(0, 14)
    report = ceiling(check(stimulus, whole(entries[0], 15, 1), config))
    assert report.lost == [(15, 0), (15, 2), (15, 3), (19, 0)]
    assert report.registers["STATUS"] == 0b10


def test_credits_reach_ceiling_without_loss():
    config = Config(num_ctx=4, init_credits=253, revision=1)
    stimulus = Stimulus()
    stimulus.return_credit(0, 10)
    stimulus.return_credit(0, 11)
    report = ceiling(check(stimulus, [], config))
    assert report.lost == []
    assert report.registers["STATUS"] == 0
    stimulus.return_credit(0, 12)
    assert ceiling(check(stimulus, [], config)).lost == [(17, 0)]


def test_return_and_flit_at_ceiling_lose_nothing():
    config = Config(num_ctx=4, init_credits=255, revision=1)
    stimulus, entries = scenario([(0, 0, 1)])
    stimulus.return_credit(1, 15)
    report = ceiling(check(stimulus, whole(entries[0], 20, 1), config))
    assert report.lost == []
    assert report.registers["STATUS"] == 0
    stimulus.return_credit(1, 16)
    assert ceiling(check(stimulus, whole(entries[0], 20, 1), config)).lost == [(21, 1)]


def test_revision_0_never_sets_credit_overflow():
    stimulus, _ = scenario([(3, 5, 1)])
    stimulus.credit_returns[10] = 0b1111
    released = ceiling(check(stimulus, [], Config(num_ctx=4, init_credits=255)))
    revised = ceiling(check(stimulus, [], Config(num_ctx=4, init_credits=255, revision=1)))
    assert released.lost == revised.lost == [(15, 0), (15, 1), (15, 2), (15, 3)]
    assert released.registers["STATUS"] == 0b01
    assert revised.registers["STATUS"] == 0b11


def test_config_register_of_each_revision():
    stimulus = Stimulus()
    assert check(stimulus, []).registers["CONFIG"] == 0x00208020
    assert check(stimulus, [], Config(revision=1)).registers["CONFIG"] == 0x01208020
    assert Config(num_ctx=48, revision=1).register_value == 0x01208030
    with pytest.raises(ValueError):
        Config(revision=2)


# Figures of the cycle model

def test_figures_agree_with_interface(capsys):
    assert main(["--latency", "--rates", "--messages", "2000"]) == 0
    printed = capsys.readouterr().out
    assert "model agrees" in printed
