#!/usr/bin/env python3
# kirkbean_scm reference model

import argparse
import random
import sys
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field

SEGMENT_BYTES = 64
MAX_SEGMENTS = 64
STAGING_SEGMENTS = 128
OWED_LIMIT = 32
CREDIT_LIMIT = 255
REVISIONS = (0, 1)
OFFSET_MODULUS = 1 << 24
FLIT_GBPS = 512 * 0.8
BANKS = 4

# Port timing
CREDIT_DELAY = 5
STALL_DELAY = 5
DESCRIPTOR_TO_DECISION = 3
DECISION_TO_FLIT = 5
DESCRIPTOR_TO_FLIT = 8
PAYLOAD_TO_FLIT = 7
LATENCY_BOUND = 9

# The binding decision sees stall ages up to 4 cycles old behind the stall register, the age
# counter and the expiry register, so a stall run that allows a move can end as early as 7
# cycles before the decision. The decision falls no earlier than one cycle before the old
# message's last flit and no later than 5 cycles before the new message's first flit.
FIGURE_REACH = 7

# Internal schedule in edges
SELECT_TO_FLIT = 3
WRITE_TO_SELECT = 2
FREE_TO_ALLOCATE = 3


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack(fields):
    word = 0
    for value, high, low in fields:
        width = high - low + 1
        if value < 0 or value >> width:
            raise ValueError(f"value {value} does not fit bits {high}:{low}")
        word |= value << low
    return word


@dataclass(frozen=True)
class Descriptor:
    pair: int
    seq: int
    tag: int
    length: int
    stage_ptr: int

    @classmethod
    def decode(cls, word):
        return cls(bits(word, 9, 0), bits(word, 25, 10), bits(word, 57, 26), bits(word, 70, 58), bits(word, 94, 71))

    def encode(self):
        return pack([(self.pair, 9, 0), (self.seq, 25, 10), (self.tag, 57, 26), (self.length, 70, 58), (self.stage_ptr, 94, 71)])

    @property
    def segments(self):
        if self.length == 0:
            return 1
        return min(MAX_SEGMENTS, -(-self.length // SEGMENT_BYTES))


@dataclass(frozen=True)
class Header:
    tag: int
    offset: int
    context: int
    last: int
    spare: int = 0

    @classmethod
    def decode(cls, word):
        return cls(bits(word, 31, 0), bits(word, 55, 32), bits(word, 61, 56), bits(word, 62, 62), bits(word, 63, 63))

    def encode(self):
        return pack([(self.tag, 31, 0), (self.offset, 55, 32), (self.context, 61, 56), (self.last, 62, 62), (self.spare, 63, 63)])


@dataclass(frozen=True)
class Flit:
    cycle: int
    header: int
    data: int


@dataclass
class Config:
    num_ctx: int = 32
    init_credits: int = 0x10
    stall_threshold: int = 0x100
    rebind_en: bool = True
    revision: int = 0

    def __post_init__(self):
        if self.revision not in REVISIONS:
            raise ValueError(f"revision {self.revision} is not one of {REVISIONS}")

    @property
    def register_value(self):
        return pack([(self.num_ctx, 7, 0), (STAGING_SEGMENTS, 15, 8), (OWED_LIMIT, 23, 16), (self.revision, 31, 24)])


@dataclass
class Stimulus:
    descriptors: dict = field(default_factory=dict)
    payloads: dict = field(default_factory=dict)
    credit_returns: dict = field(default_factory=dict)
    stalls: dict = field(default_factory=dict)

    def stalled(self, context, cycle):
        return (self.stalls.get(cycle, 0) >> context) & 1 == 1

    def returned(self, context, cycle):
        return (self.credit_returns.get(cycle, 0) >> context) & 1 == 1

    def stall(self, context, first, last):
        for cycle in range(first, last + 1):
            self.stalls[cycle] = self.stalls.get(cycle, 0) | 1 << context

    def return_credit(self, context, cycle):
        self.credit_returns[cycle] = self.credit_returns.get(cycle, 0) | 1 << context

    def stall_run_ends(self, context, first, last, length):
        run = 0
        for cycle in range(first - length + 1, last + 1):
            run = run + 1 if self.stalled(context, cycle) else 0
            if cycle >= first and run >= length:
                return True
        return False


class ContractError(Exception):
    pass


@dataclass
class Message:
    number: int
    descriptor: Descriptor
    accepted: int
    dropped: bool
    payload: list = field(default_factory=list)
    sent: list = field(default_factory=list)
    context: int = None

    def offset(self, index):
        return (self.descriptor.stage_ptr + index) % OFFSET_MODULUS

    def next_index(self):
        for index, cycle in enumerate(self.sent):
            if cycle is None:
                return index
        return None

    @property
    def done(self):
        return None not in self.sent

    @property
    def last_cycle(self):
        return max(cycle for cycle in self.sent if cycle is not None)


def accept_messages(stimulus):
    messages = []
    owed = deque()
    next_seq = defaultdict(int)
    registers = {"DESC_COUNT": 0, "DROP_COUNT": 0, "STATUS": 0, "ERROR_PAIR": 0}

    for cycle in sorted(set(stimulus.descriptors) | set(stimulus.payloads)):

        # assign payload to the oldest owed descriptor
        if cycle in stimulus.payloads:
            if not owed:
                raise ContractError(f"cycle {cycle}: payload segment while no descriptor is owed payload")
            message = owed[0]
            message.payload.append((cycle, stimulus.payloads[cycle]))
            if len(message.payload) == message.descriptor.segments:
                owed.popleft()

        # accept descriptor and judge its seq
        if cycle in stimulus.descriptors:
            descriptor = stimulus.descriptors[cycle]
            if isinstance(descriptor, int):
                descriptor = Descriptor.decode(descriptor)
            if len(owed) >= OWED_LIMIT:
                raise ContractError(f"cycle {cycle}: descriptor while {OWED_LIMIT} descriptors are owed payload")
            dropped = descriptor.seq != next_seq[descriptor.pair]
            message = Message(len(messages), descriptor, cycle, dropped, sent=[None] * descriptor.segments)
            messages.append(message)
            owed.append(message)
            registers["DESC_COUNT"] += 1
            if dropped:
                registers["DROP_COUNT"] += 1
                if not registers["STATUS"]:
                    registers["STATUS"] = 1
                    registers["ERROR_PAIR"] = descriptor.pair
            else:
                next_seq[descriptor.pair] = (descriptor.seq + 1) % (1 << 16)

    return messages, registers


RULES = {
    "format": "header spare bit is 0 and the context is below NUM_CTX",
    "one-per-cycle": "at most one flit per cycle",
    "unmatched": "every flit belongs to an accepted descriptor",
    "tag": "every flit carries its message's tag",
    "offset": "offset is stage_ptr plus the segment index, modulo 2**24",
    "last": "last is set on the message's last segment only",
    "data": "flit data is the payload segment",
    "segment-order": "the flits of a message leave in segment order",
    "sequence-order": "messages of a pair leave in sequence order, whole message after whole message",
    "drop": "a descriptor with a seq mismatch sends no flit",
    "move": "a pair changes context only after its earlier messages left and its context stalled past STALL_THRESHOLD",
    "credit": "a flit in cycle f uses only credits returned by cycle f-5",
    "stall": "a flit of context c in cycle f needs stall[c] low in cycle f-5",
    "early": "a flit leaves no earlier than 8 cycles after its descriptor and 7 after its payload",
    "missing": "every issued message leaves in full",
}


@dataclass
class Violation:
    rule: str
    cycle: int
    text: str


@dataclass
class Report:
    violations: list
    registers: dict
    lost: list = field(default_factory=list)

    @property
    def ok(self):
        return not self.violations

    @property
    def rules(self):
        return {violation.rule for violation in self.violations}


def credit_ledger(stimulus, flits_by_context, config):
    violations = []
    lost = []
    for context in sorted(set(range(config.num_ctx)) | set(flits_by_context)):
        sends = Counter(flits_by_context.get(context, []))
        returns = {cycle + CREDIT_DELAY for cycle, mask in stimulus.credit_returns.items() if mask >> context & 1}
        balance = config.init_credits
        for cycle in sorted(set(sends) | returns):
            available = balance + (cycle in returns)
            if available < sends[cycle]:
                violations.append(Violation("credit", cycle, f"context {context} holds {available} credits for {sends[cycle]} flits"))
                available = sends[cycle]
            balance = available - sends[cycle]

            # drop a return beyond the ceiling
            if balance > CREDIT_LIMIT:
                lost.append((cycle, context))
                balance = CREDIT_LIMIT
    return violations, sorted(lost)


def check(stimulus, flits, config=None, complete=False):
    config = config or Config()
    messages, registers = accept_messages(stimulus)
    violations = []

    def fail(rule, cycle, text):
        violations.append(Violation(rule, cycle, text))

    # index messages by tag and by payload
    by_tag = defaultdict(list)
    by_data = defaultdict(list)
    pair_messages = defaultdict(list)
    for message in messages:
        by_tag[message.descriptor.tag].append(message)
        for _, data in message.payload:
            by_data[data].append(message)
        if not message.dropped:
            pair_messages[message.descriptor.pair].append(message)

    pair_context = {}
    flits_by_context = defaultdict(list)
    seen = set()
    rebinds = 0

    for flit in sorted(flits, key=lambda item: item.cycle):
        cycle = flit.cycle
        header = Header.decode(flit.header)
        flits_by_context[header.context].append(cycle)

        # header and port rules
        if header.spare or header.context >= config.num_ctx:
            fail("format", cycle, f"spare {header.spare}, context {header.context}")
        if cycle in seen:
            fail("one-per-cycle", cycle, "second flit in one cycle")
        seen.add(cycle)
        if stimulus.stalled(header.context, cycle - STALL_DELAY):
            fail("stall", cycle, f"stall[{header.context}] was high in cycle {cycle - STALL_DELAY}")

        # attribute the flit to a message segment
        best = None
        candidates = {message.number: message for message in by_tag[header.tag] + by_data[flit.data]}
        for message in candidates.values():
            if message.accepted >= cycle:
                continue
            index = (header.offset - message.descriptor.stage_ptr) % OFFSET_MODULUS
            if index >= len(message.sent) or message.sent[index] is not None:
                index = message.next_index()
            if index is None:
                continue
            data = message.payload[index][1] if index < len(message.payload) else None
            score = (message.descriptor.tag == header.tag) + (message.offset(index) == header.offset) + (data == flit.data)
            rank = (score, not message.dropped, index == message.next_index(), -message.number)
            if best is None or rank > best[0]:
                best = (rank, message, index)
        if best is None or best[0][0] < 2:
            fail("unmatched", cycle, f"tag {header.tag:#x} offset {header.offset:#x} fits no message")
            continue
        _, message, index = best
        descriptor = message.descriptor
        name = f"pair {descriptor.pair} seq {descriptor.seq} segment {index}"

        # field rules
        if header.tag != descriptor.tag:
            fail("tag", cycle, f"{name}: tag {header.tag:#x}, expected {descriptor.tag:#x}")
        if header.offset != message.offset(index):
            fail("offset", cycle, f"{name}: offset {header.offset:#x}, expected {message.offset(index):#x}")
        if index >= len(message.payload) or flit.data != message.payload[index][1]:
            fail("data", cycle, f"{name}: data differs from the payload segment")
        if header.last != (index == len(message.sent) - 1):
            fail("last", cycle, f"{name}: last is {header.last}")
        if index != message.next_index():
            fail("segment-order", cycle, f"{name}: segment {message.next_index()} has not left")

        # schedule rules
        payload_cycle = message.payload[index][0] if index < len(message.payload) else cycle
        if cycle < message.accepted + DESCRIPTOR_TO_FLIT or cycle < payload_cycle + PAYLOAD_TO_FLIT:
            fail("early", cycle, f"{name}: descriptor in cycle {message.accepted}, payload in cycle {payload_cycle}")

        # ordering and context rules
        if message.dropped:
            fail("drop", cycle, f"{name}: the descriptor was dropped")
        else:
            pending = [other for other in pair_messages[descriptor.pair] if not other.done]
            if pending and pending[0] is not message:
                fail("sequence-order", cycle, f"{name}: seq {pending[0].descriptor.seq} has not fully left")
            if message.context is None:
                previous = pair_context.get(descriptor.pair)
                if previous is not None and previous != header.context:
                    rebinds += 1
                    reason = judge_move(stimulus, config, pair_messages[descriptor.pair], message, previous, cycle)
                    if reason:
                        fail("move", cycle, f"{name}: moved from context {previous} to {header.context}, {reason}")
                message.context = header.context
                pair_context[descriptor.pair] = header.context
            elif header.context != message.context:
                fail("move", cycle, f"{name}: message changed context from {message.context} to {header.context}")

        message.sent[index] = cycle

    credit_errors, lost = credit_ledger(stimulus, flits_by_context, config)
    violations += credit_errors

    # completeness
    if complete:
        for message in messages:
            if not message.dropped and not message.done:
                descriptor = message.descriptor
                fail("missing", None, f"pair {descriptor.pair} seq {descriptor.seq} sent {message.next_index()} of {len(message.sent)} flits")

    registers["FLIT_COUNT"] = len(flits)
    registers["MSG_COUNT"] = sum(1 for message in messages if not message.dropped and message.done)
    registers["REBIND_COUNT"] = rebinds
    registers["CONFIG"] = config.register_value

    # set credit_overflow from revision 1
    if config.revision >= 1 and lost:
        registers["STATUS"] |= 1 << 1

    violations.sort(key=lambda item: (item.cycle is None, item.cycle or 0))
    return Report(violations, registers, lost)


def judge_move(stimulus, config, pair_messages, message, old_context, cycle):
    if not config.rebind_en:
        return "while rebind_en is 0"
    earlier = [other for other in pair_messages if other.number < message.number]
    unfinished = [other for other in earlier if not other.done]
    if unfinished:
        return f"while seq {unfinished[0].descriptor.seq} still has flits to leave"
    last = max(other.last_cycle for other in earlier if other.context is not None)
    first = max(last - 1, message.accepted + DESCRIPTOR_TO_DECISION) - FIGURE_REACH
    final = cycle - DECISION_TO_FLIT - 1
    if not stimulus.stall_run_ends(old_context, first, final, config.stall_threshold + 1):
        return f"without a stall of more than {config.stall_threshold} cycles ending in cycles {first} to {final}"
    return None


def generate(stimulus, config=None, cycles=None):
    config = config or Config()
    messages, _ = accept_messages(stimulus)
    issues = defaultdict(list)
    for message in messages:
        if not message.dropped:
            issues[message.accepted + DESCRIPTOR_TO_DECISION].append(message)
    if cycles is None:
        cycles = max(list(stimulus.descriptors) + list(stimulus.payloads) + list(stimulus.stalls) + [0]) + 4096

    lists = [deque() for _ in range(config.num_ctx)]
    balance = [config.init_credits] * config.num_ctx
    rest = [-2] * config.num_ctx
    pair_context = {}
    pair_messages = defaultdict(list)
    pointer = 0
    flits = []

    for cycle in range(cycles):

        # issue decisions with binding
        for message in issues.get(cycle, []):
            pair = message.descriptor.pair
            pair_messages[pair].append(message)
            current = pair_context.get(pair)
            outstanding = any(not other.done for other in pair_messages[pair] if other is not message)
            expired = current is not None and stimulus.stall_run_ends(current, cycle - 4, cycle - 4, config.stall_threshold + 1)
            if current is None or (not outstanding and config.rebind_en and expired):
                figures = [(stimulus.stalled(context, cycle - 4), len(lists[context]), context) for context in range(config.num_ctx)]
                current = min(figures)[2]
            pair_context[pair] = current
            message.context = current
            lists[current].append(message)

        # round-robin selection over eligible contexts
        chosen = None
        for step in range(config.num_ctx):
            context = (pointer + step) % config.num_ctx
            if not lists[context]:
                continue
            message = lists[context][0]
            index = message.next_index()
            ready = index < len(message.payload) and cycle >= message.payload[index][0] + PAYLOAD_TO_FLIT
            ready = ready and cycle >= message.accepted + DESCRIPTOR_TO_FLIT and (index > 0 or cycle >= rest[context] + 2)
            credit = balance[context] + stimulus.returned(context, cycle - CREDIT_DELAY) >= 1
            if ready and credit and not stimulus.stalled(context, cycle - STALL_DELAY):
                chosen = context
                break

        # credit ledger
        for context in range(config.num_ctx):
            change = stimulus.returned(context, cycle - CREDIT_DELAY) - (context == chosen)
            balance[context] = min(CREDIT_LIMIT, balance[context] + change)

        # send the flit
        if chosen is not None:
            message = lists[chosen][0]
            index = message.next_index()
            last = int(index == len(message.sent) - 1)
            header = Header(message.descriptor.tag, message.offset(index), chosen, last)
            flits.append(Flit(cycle, header.encode(), message.payload[index][1]))
            message.sent[index] = cycle
            pointer = chosen + 1
            if last:
                lists[chosen].popleft()
                rest[chosen] = cycle

    return flits


@dataclass
class Job:
    pair: int
    segments: int = 1
    offered: int = 0
    payload_gap: int = 1
    accepted: int = None
    payload: list = field(default_factory=list)
    read: int = None
    decided: int = None
    appended: int = None
    merged: bool = False
    context: int = None
    selected: list = field(default_factory=list)


class OrderUnitModel:

    def __init__(self, num_ctx=32, completion_delay=2, completion_depth=8, full_free=3, credits=None, credit_delay=None, seed=1):
        self.num_ctx = num_ctx
        self.completion_delay = completion_delay
        self.completion_depth = completion_depth
        self.full_free = full_free
        self.credits = credits
        self.credit_delay = credit_delay
        self.random = random.Random(seed)

    def run(self, jobs, limit=1_000_000):
        free_segments = 128
        frees = Counter()
        owed = deque()
        queue = deque()
        accepted = 0
        writes = [set() for _ in range(BANKS)]
        completions = [deque() for _ in range(BANKS)]
        in_flight = []
        full = [False] * BANKS
        decisions = defaultdict(list)
        outstanding = Counter()
        binding = {}
        lists = [deque() for _ in range(self.num_ctx)]
        queued = [0] * self.num_ctx
        rest = [-2] * self.num_ctx
        credits = [self.credits] * self.num_ctx
        credit_back = Counter()
        pointer = 0
        self.max_outstanding = 0
        self.max_completions = 0
        remaining = sum(job.segments for job in jobs)
        start = min(job.offered for job in jobs)

        for edge in range(start, start + limit):
            if remaining == 0:
                return jobs

            # completion queue writes
            for item in [item for item in in_flight if item[0] == edge]:
                in_flight.remove(item)
                completions[item[1]].append((item[2], item[3]))
                if len(completions[item[1]]) > self.completion_depth:
                    raise AssertionError(f"edge {edge}: completion queue of bank {item[1]} overflows")
            self.max_completions = max([self.max_completions] + [len(bank) for bank in completions])

            # token reads, completions first
            head = queue[0] if queue else None
            head_ready = head is not None and edge >= head.accepted + 2
            for bank in range(BANKS):
                if edge in writes[bank]:
                    continue
                pending = completions[bank]
                mine = head_ready and head.pair % BANKS == bank
                if pending and pending[0][1] <= edge:
                    pair = pending.popleft()[0]
                    if mine and head.pair == pair:
                        head.merged = True
                        decisions[edge + 1].append(("issue", head))
                    else:
                        decisions[edge + 1].append(("completion", pair))
                        mine = False
                elif mine:
                    decisions[edge + 1].append(("issue", head))
                else:
                    continue
                writes[bank].add(edge + 2)
                if mine:
                    head.read = edge
                    queue.popleft()
            writes = [{item for item in bank if item > edge} for bank in writes]

            # issue decisions and binding
            for kind, item in decisions.pop(edge, []):
                if kind == "completion":
                    outstanding[item] -= 1
                    continue
                if item.merged:
                    outstanding[item.pair] -= 1
                if item.pair not in binding:
                    binding[item.pair] = min(range(self.num_ctx), key=lambda context: (queued[context], context))
                outstanding[item.pair] += 1
                self.max_outstanding = max(self.max_outstanding, outstanding[item.pair])
                item.decided = edge
                item.appended = edge + 1
                item.context = binding[item.pair]
                queued[item.context] += 1
                lists[item.context].append(item)

            # interleaver selection
            if self.credits:
                for context in range(self.num_ctx):
                    credits[context] += credit_back.pop((context, edge), 0)
            chosen = None
            for step in range(self.num_ctx):
                context = (pointer + step) % self.num_ctx
                if not lists[context]:
                    continue
                job = lists[context][0]
                index = len(job.selected)
                if job.appended > edge - 1 or index >= len(job.payload) or job.payload[index] + 2 + WRITE_TO_SELECT > edge:
                    continue
                if index == 0 and rest[context] + 2 > edge:
                    continue
                if index == job.segments - 1 and full[job.pair % BANKS]:
                    continue
                if self.credits and credits[context] < 1:
                    continue
                chosen = context
                break
            if chosen is not None:
                job = lists[chosen][0]
                job.selected.append(edge)
                pointer = chosen + 1
                remaining -= 1
                if len(job.selected) == job.segments:
                    lists[chosen].popleft()
                    queued[chosen] -= 1
                    rest[chosen] = edge
                    in_flight.append((edge + 1, job.pair % BANKS, job.pair, edge + self.completion_delay))
                    frees[edge + FREE_TO_ALLOCATE] += 1 + (job.segments > 1)
                elif len(job.selected) > 1:
                    frees[edge + FREE_TO_ALLOCATE] += 1
                if self.credits:
                    credits[chosen] -= 1
                    returned = edge + SELECT_TO_FLIT + self.random.randint(*self.credit_delay)
                    credit_back[(chosen, returned + CREDIT_DELAY - SELECT_TO_FLIT)] += 1
            full = [self.completion_depth - len(bank) <= self.full_free for bank in completions]

            # ingest in the cycle after the edge
            free_segments += frees.pop(edge, 0)
            if owed:
                job = owed[0]
                index = len(job.payload)
                needs = 1 if index < job.segments - 1 else 0
                if edge >= job.accepted + job.payload_gap and free_segments >= needs:
                    job.payload.append(edge)
                    free_segments -= needs
                    if len(job.payload) == job.segments:
                        owed.popleft()
            if accepted < len(jobs):
                job = jobs[accepted]
                if edge >= job.offered and free_segments >= 1 and len(owed) < 32 and len(queue) < 128:
                    job.accepted = edge
                    free_segments -= 1
                    owed.append(job)
                    queue.append(job)
                    accepted += 1

        raise AssertionError(f"{remaining} segments not sent after {limit} cycles")


def sustained(jobs, flits=False):
    middle = jobs[len(jobs) // 4: 3 * len(jobs) // 4]
    if flits:
        times = sorted(edge for job in middle for edge in job.selected)
    else:
        times = [job.decided for job in middle]
    return (len(times) - 1) / (times[-1] - times[0])


def rate_patterns(count):
    spread = [Job(number % 64) for number in range(count)]
    draw = random.Random(7)
    scattered = [Job(draw.randrange(64)) for _ in range(count)]
    one_bank = [Job(4 * (number % 16)) for number in range(count)]
    one_pair = [Job(0) for _ in range(count)]
    alternate = [Job(number % 2) for number in range(count)]
    return [
        ("64 pairs in turn, banks evenly", spread, lambda rate: rate >= 0.5, ">= 0.5"),
        ("64 pairs at random", scattered, None, "-"),
        ("16 pairs of one bank", one_bank, lambda rate: 0.25 <= rate <= 0.501, "0.25 to 0.5"),
        ("one pair, merged completions", one_pair, lambda rate: 0.25 <= rate <= 0.501, "0.25 to 0.5"),
        ("pairs 0 and 1 alternating", alternate, None, "-"),
    ]


def print_rates(count, pairs=None, length=64):
    print(f"Computing the sustained message rate of the order unit bank schedule ({count} messages per pattern,")
    print("host always offering, staging of 128 segments, completion read 2 edges after the last flit is selected)")
    print()
    print(f"{'pattern':36} {'bytes':>5} {'msg/cycle':>9} {'cycles/msg':>10} {'interface':>11} {'max out':>7}  agrees")
    agreed = True
    segments = -(-length // SEGMENT_BYTES)
    if pairs:
        patterns = [(f"pairs {','.join(map(str, pairs))} in turn", [Job(pairs[n % len(pairs)], segments) for n in range(count)], None, "-")]
    else:
        patterns = rate_patterns(count)
    for name, jobs, judge, quoted in patterns:
        model = OrderUnitModel()
        model.run(jobs)
        rate = sustained(jobs)
        verdict = "-" if judge is None else ("yes" if judge(rate) else "NO")
        agreed = agreed and verdict != "NO"
        print(f"{name:36} {length:5} {rate:9.3f} {1 / rate:10.2f} {quoted:>11} {model.max_outstanding:7}  {verdict}")
    if pairs:
        return agreed

    print()
    print("Computing the flit rate for long messages (flits per cycle, Gb/s at 800 MHz)")
    print()
    print(f"{'pattern':36} {'flits/cycle':>11} {'Gb/s':>7} {'interface':>9}  agrees")
    long_cases = [
        ("one context, 4096-byte messages", [Job(0, 64) for _ in range(48)], {}, 64 / 65, "403"),
        ("64 pairs, 4096-byte messages", [Job(number % 64, 64) for number in range(96)], {}, 1.0, "409.6"),
    ]
    draw = random.Random(11)
    workload = [Job(draw.randrange(64), draw.randint(1, 64)) for _ in range(600)]
    long_cases.append(("bench workload, credits back 8-24", workload, {"credits": 16, "credit_delay": (8, 24)}, 400 / FLIT_GBPS, ">= 400"))
    for name, jobs, options, expected, quoted in long_cases:
        OrderUnitModel(**options).run(jobs)
        rate = sustained(jobs, flits=True)
        verdict = "yes" if rate >= expected - 1e-3 else "NO"
        agreed = agreed and verdict == "yes"
        print(f"{name:36} {rate:11.4f} {rate * FLIT_GBPS:7.1f} {quoted:>9}  {verdict}")
    return agreed


def print_latency():
    print("Computing the first-flit latency from the cycle schedule (descriptor accepted in cycle 0)")
    print()
    job = Job(0, 1, offered=0, payload_gap=1)
    OrderUnitModel().run([job])
    selected = job.selected[0]
    events = [
        (job.accepted + 1, "descriptor input register loads, head segment allocated"),
        (job.payload[0] + 1, "payload input register loads"),
        (job.read, "token bank samples the read address"),
        (job.decided, "issue decision registered"),
        (job.payload[0] + 2, "staging samples the write of segment 0"),
        (job.appended, "message list and context record updated"),
        (selected, "interleaver selection registered"),
        (selected + 1, "staging macros sample the read address"),
        (selected + 2, "read data registered beside each macro"),
        (selected + SELECT_TO_FLIT, "flit output register loads, flit_valid high"),
    ]
    for edge, text in sorted(events, key=lambda item: item[0]):
        print(f"  edge {edge}  {text}")
    latency = selected + SELECT_TO_FLIT - job.accepted
    agreed = latency == DESCRIPTOR_TO_FLIT and latency <= LATENCY_BOUND
    print()
    print(f"{'case':44} {'latency':>7} {'spec':>9}  agrees")
    print(f"{'uncontended, payload in the cycle after':44} {latency:7} {'8, <= 9':>9}  {'yes' if agreed else 'NO'}")

    # later payload and bank conflict cases
    for gap in (2, 4):
        late = Job(0, 1, payload_gap=gap)
        OrderUnitModel().run([late])
        delay = late.selected[0] + SELECT_TO_FLIT - late.accepted
        verdict = delay == DESCRIPTOR_TO_FLIT + gap - 1
        agreed = agreed and verdict
        print(f"{f'payload {gap} cycles after the descriptor':44} {delay:7} {DESCRIPTOR_TO_FLIT + gap - 1:>9}  {'yes' if verdict else 'NO'}")
    first = Job(0, 1, offered=0)
    second = Job(4, 1, offered=2)
    OrderUnitModel().run([first, second])
    delay = second.selected[0] + SELECT_TO_FLIT - second.accepted
    print(f"{'head meets its bank writing back':44} {delay:7} {'9':>9}  {'yes' if delay == 9 else 'NO'}")
    return agreed and delay == 9


def main(argv=None):
    parser = argparse.ArgumentParser(description="kirkbean_scm reference model figures")
    parser.add_argument("--rates", action="store_true", help="sustained message and flit rates")
    parser.add_argument("--latency", action="store_true", help="first-flit latency of the cycle schedule")
    parser.add_argument("--pairs", help="comma-separated pair pattern for --rates")
    parser.add_argument("--length", type=int, default=64, help="message length in bytes for --pairs")
    parser.add_argument("--messages", type=int, default=4000)
    arguments = parser.parse_args(argv)
    if not (arguments.rates or arguments.latency):
        parser.error("give --rates, --latency or both")
    agreed = True
    if arguments.latency:
        agreed = print_latency() and agreed
        print()
    if arguments.rates:
        pairs = [int(item) for item in arguments.pairs.split(",")] if arguments.pairs else None
        agreed = print_rates(arguments.messages, pairs, arguments.length) and agreed
    print()
    print("model agrees with the interface figures" if agreed else "model DISAGREES with the interface figures")
    return 0 if agreed else 1


if __name__ == "__main__":
    sys.exit(main())
