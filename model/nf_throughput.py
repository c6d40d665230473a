# ============================================================================
# nf_throughput.py : cycle-level throughput model of the node fetcher
# ============================================================================
"""Every unit decides from the state at the start of a cycle, and its results
take effect at the next clock edge, as registers do.  A read enable therefore
never sees a pop made in the same cycle."""

import argparse
import collections
import dataclasses
import multiprocessing
import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nf_reference import reference  # noqa: E402

BANKS = 8
CLOSE = None


# ============================================================================
# Configuration
# ============================================================================

@dataclasses.dataclass(frozen=True)
class Config:
    run_length:       int = 32
    drain_buffers:    int = 3
    prefetch_depth:   int = 4
    read_latency:     int = 3      # bank read issue to head refill: SRAM, data register, FIFO
    bank_depth:       int = 256
    issue_depth:      int = 2
    request_depth:    int = 4
    match_depth:      int = 128
    match_latency:    int = 3      # match queue write to pairing head
    credit_cap:       int = 8
    credit_pace:      int = 1      # cycles from one credit grant to the next, at the least
    credit_to_line:   int = 8      # credit pulse leaving the block to line_valid at the block
    first_credit:     int = 4
    line_slots:       int = 64
    staging:          int = 6
    bypass:           str = "next"   # none, awaited, next, or ahead (any free register, no write)
    two_port:         bool = False   # line buffer with a read port beside its write port
    hit_latency:      int = 24     # request transfer to line_valid
    hit_latency_max:  int = 0      # above hit_latency, each request draws from hit_latency..this
    credit_wait_min:  int = 0      # above 0, each line leaves this..credit_to_line after its data and credit
    l1_seed:          int = 1
    bound_request:    int = -1     # this request is answered at the latency bound
    idle_close:       int = 16
    forget_delay:     int = 4
    start_delay:      int = -1     # RUN_LENGTH + 16 when negative

    def delay(self):
        return self.start_delay if self.start_delay >= 0 else self.run_length + 16


@dataclasses.dataclass
class Workload:
    name:       str
    rays:       list
    offer:      list
    miss:       dict = dataclasses.field(default_factory=dict)
    ready_duty: float = 1.0


class Generation:
    __slots__ = ("index", "start", "runs", "closed", "written", "remaining", "per_bank")

    def __init__(self, index):
        self.index = index
        self.start = 0
        self.runs = 0
        self.closed = False
        self.written = 0
        self.remaining = 0
        self.per_bank = {}


class Drain:
    __slots__ = ("rays", "position", "bank", "generation")

    def __init__(self, rays, bank, generation):
        self.rays = rays
        self.position = 0
        self.bank = bank
        self.generation = generation


# ============================================================================
# Simulation
# ============================================================================

def simulate(config, workload, cycle_limit=None):
    rays = workload.rays
    offer = workload.offer
    count = len(rays)
    if cycle_limit is None:
        cycle_limit = (offer[-1] if offer else 0) + count * 4 + 20000
    ready_random = random.Random(7)

    # intake
    skid = collections.deque()
    skid_rays = 0
    idle = 0
    next_ray = 0
    transfers = []
    intake_stalls = 0

    # run former
    collect = []
    collect_closed = False
    closed_run = None
    generations = []
    filling = None
    next_bank = 0
    drains = [None] * config.drain_buffers

    # banks and merge
    bank_memory = [collections.deque() for _ in range(BANKS)]
    in_flight = [collections.deque() for _ in range(BANKS)]
    prefetch = [collections.deque() for _ in range(BANKS)]
    head = [None] * BANKS
    bank_writes = [0] * BANKS
    bank_peak = [0] * BANKS
    drain_blocked = 0
    merge_generation = 0
    merge_waiting = True
    start_at = None
    start_delay = config.delay()
    issue = collections.deque()
    merge_idle = collections.Counter()

    # node requester and match queue
    previous_address = None
    request_fifo = collections.deque()
    match = collections.deque()
    lines_requested = 0
    match_peak = 0
    requests = []

    # L1 and credits
    l1_pending = collections.deque()
    l1_credits = collections.deque()
    l1_random = random.Random(config.l1_seed)
    l1_drawn = config.credit_wait_min > 0
    l1_last_ready = -1
    l1_last_send = -1
    l1_send = None
    granted = 0
    last_grant = -config.credit_pace
    received = 0
    freed = 0
    unused_peak = 0

    # line path and pairing
    capture = None
    port_read = False
    lines_written = 0
    line_address = {}
    arrival = {}
    arrival_loaded = {}
    staging = {}
    ahead = set()
    next_stage = 0
    pair = None
    current_line = -1
    current_valid = False
    loaded = 0
    latency_awaited = []
    latency_all = []
    pair_stall = collections.Counter()
    stall_kind = {}
    pairs = []
    pair_cycles = []
    pair_lines = []
    errors = []

    # empty detection
    rays_in = 0
    pairs_out = 0
    empty_run = 0
    forgets = 0

    # run and generation close
    def close_run():
        nonlocal filling, collect, collect_closed, closed_run
        if filling is None:
            filling = Generation(len(generations))
            filling.start = next_bank
            generations.append(filling)
        bank = (filling.start + filling.runs) % BANKS
        filling.runs += 1
        filling.remaining += len(collect)
        filling.per_bank[bank] = filling.per_bank.get(bank, 0) + len(collect)
        closed_run = (collect, bank, filling)
        collect = []
        collect_closed = True
        if filling.runs == BANKS:
            close_generation()

    def close_generation():
        nonlocal filling, next_bank
        filling.closed = True
        next_bank = (filling.start + filling.runs) % BANKS
        filling = None

    cycle = 0
    while pairs_out < count and cycle < cycle_limit:
        issue_count = len(issue)
        match_count = len(match)
        request_count = len(request_fifo)
        staging_count = len(staging)
        line_start = current_line
        skid_start = skid_rays
        drain_free = [index for index in range(config.drain_buffers) if drains[index] is None]

        # empty detection
        if rays_in == pairs_out:
            empty_run += 1
        else:
            empty_run = 0
        forget = empty_run == config.forget_delay

        # credit pulse for the next cycle
        if (cycle + 1 >= config.first_credit
                and granted - received < config.credit_cap
                and granted - config.line_slots < freed
                and cycle - last_grant >= config.credit_pace):
            granted += 1
            last_grant = cycle
            l1_credits.append(cycle + 1 + (0 if l1_drawn else config.credit_to_line))
        unused_peak = max(unused_peak, granted - received)

        merge_reason = ""

        # pair output
        ready = workload.ready_duty >= 1.0 or ready_random.random() < workload.ready_duty
        fire = pair is not None and ready
        if fire:
            pairs.append(pair[0])
            pair_lines.append(pair[1])
            pair_cycles.append(cycle)
            pairs_out += 1
            if line_address[pair[1]] != pair[0][0]:
                errors.append(f"cycle {cycle}: ray {pair[0]} paired with line {pair[1]}")

        # pair register load
        next_pair = None if fire or pair is None else pair
        if pair is None or fire:
            if match and match[0][0] <= cycle:
                _, ray, new_line = match[0]
                if new_line:
                    wanted = current_line + 1
                    if staging.get(wanted, cycle + 1) <= cycle:
                        del staging[wanted]
                        if current_valid:
                            freed = wanted
                        current_line = wanted
                        current_valid = True
                        match.popleft()
                        next_pair = (ray, wanted)
                        latency = cycle + 1 - arrival[wanted]
                        latency_all.append(latency)
                        if arrival_loaded[wanted] == loaded:
                            latency_awaited.append(latency)
                        loaded += 1
                    else:
                        pair_stall["line"] += 1
                        late = arrival.get(wanted, cycle) > cycle - 2
                        stall_kind[cycle] = "line late" if late else "line held"
                else:
                    match.popleft()
                    next_pair = (ray, current_line)
                    loaded += 1
            else:
                pair_stall["match queue"] += 1
        pair = next_pair

        # line buffer port, writes win. A line that waits behind one in the
        # line buffer goes ahead into staging only in the ahead mode, which
        # then skips its write, so that a read can take the port.
        # With two ports a read takes only lines whose write cycle has passed,
        # so that no read meets the write of its own slot.
        port_free = capture is None or config.two_port
        lines_before = lines_written
        read_before = port_read
        port_read = False
        if capture is not None:
            line = capture
            lines_written = line + 1
            may_bypass = (config.bypass != "none" and line == next_stage
                          and staging_count < config.staging)
            if config.bypass == "awaited":
                may_bypass = may_bypass and line == line_start + 1
            # a read loads staging at this edge, as the bypass would
            may_bypass = may_bypass and not read_before
            if may_bypass:
                staging[line] = cycle + 1
                next_stage += 1
                port_free = config.bypass == "ahead"
            elif (config.bypass == "ahead" and not read_before and line > next_stage
                  and staging_count + line - next_stage < config.staging):
                staging[line] = cycle + 1
                ahead.add(line)
                port_free = True
        if next_stage in ahead:
            ahead.discard(next_stage)
            next_stage += 1
        elif port_free and next_stage < lines_before and staging_count < config.staging:
            staging[next_stage] = cycle + 2
            next_stage += 1
            port_read = True

        # line return; an L1 with drawn latencies sends in order, each line a
        # drawn wait after both its data and a credit are there
        capture = None
        if l1_drawn and l1_send is None and l1_pending and l1_credits:
            wait = l1_random.randint(config.credit_wait_min, config.credit_to_line)
            if l1_pending[0][1] == config.bound_request:
                wait = config.credit_to_line
            l1_send = max(max(l1_pending[0][0], l1_credits[0]) + wait, l1_last_send + 1)
        if l1_drawn:
            returning = l1_send is not None and l1_send <= cycle
            if returning:
                l1_last_send = cycle
                l1_send = None
        else:
            returning = (l1_pending and l1_pending[0][0] <= cycle
                         and l1_credits and l1_credits[0] <= cycle)
        if returning:
            _, line, address = l1_pending.popleft()
            l1_credits.popleft()
            if line != received:
                errors.append(f"cycle {cycle}: line {line} returned as line {received}")
            line_address[line] = address
            arrival[line] = cycle
            arrival_loaded[line] = loaded
            received += 1
            capture = line

        # request port
        if request_fifo and request_fifo[0][0] <= cycle:
            _, address, line = request_fifo.popleft()
            latency = config.hit_latency
            if config.hit_latency_max > config.hit_latency:
                latency = l1_random.randint(config.hit_latency, config.hit_latency_max)
            if line == config.bound_request:
                latency = config.hit_latency_max
            latency = workload.miss.get(line, latency)
            ready = cycle + latency
            if l1_drawn:
                ready = max(ready, l1_last_ready + 1)
                l1_last_ready = ready
            l1_pending.append((ready, line, address))
            requests.append(address)

        # node requester
        if issue and issue[0][0] <= cycle and match_count < config.match_depth:
            ray = issue[0][1]
            new_line = previous_address is None or ray[0] != previous_address
            if not new_line or request_count < config.request_depth:
                issue.popleft()
                if new_line:
                    request_fifo.append((cycle + 1, ray[0], lines_requested))
                    lines_requested += 1
                match.append((cycle + config.match_latency, ray, new_line))
                previous_address = ray[0]
                match_peak = max(match_peak, match_count + 1)

        # prefetch arrivals
        for bank in range(BANKS):
            flight = in_flight[bank]
            while flight and flight[0][0] <= cycle:
                prefetch[bank].append(flight.popleft()[1])

        # bank reads decided on the counts at the start of the cycle
        reading = [False] * BANKS
        for bank in range(BANKS):
            if bank_memory[bank] and len(prefetch[bank]) + len(in_flight[bank]) < config.prefetch_depth:
                reading[bank] = True

        # merge
        generation = generations[merge_generation] if merge_generation < len(generations) else None
        eligible = generation is not None and generation.closed and generation.written == generation.runs
        if not eligible:
            merge_reason = "no generation" if generation is None or not generation.closed else "not written"
            merge_waiting = True
            start_at = None
        elif merge_waiting:
            if start_at is None:
                start_at = cycle + start_delay
            if cycle >= start_at:
                merge_waiting = False
                start_at = None
            else:
                merge_reason = "start delay"
        if merge_reason:
            merge_idle[merge_reason] += 1
        else:
            best = None
            missing = False
            for bank in range(BANKS):
                if bank not in generation.per_bank:
                    continue
                entry = head[bank]
                if entry is None:
                    missing = True
                    break
                if best is None or entry[0][0] < head[best][0][0]:
                    best = bank
            if missing:
                merge_idle["head missing"] += 1
                merge_reason = "head missing"
            elif issue_count >= config.issue_depth:
                merge_idle["issue full"] += 1
                merge_reason = "issue full"
            else:
                entry = head[best]
                if entry[1] is not generation:
                    errors.append(f"cycle {cycle}: bank {best} head from another generation")
                issue.append((cycle + 1, (entry[0][0], entry[0][1])))
                head[best] = None
                generation.remaining -= 1
                generation.per_bank[best] -= 1
                if generation.per_bank[best] == 0:
                    del generation.per_bank[best]
                if generation.remaining == 0:
                    merge_generation += 1

        # head refill
        for bank in range(BANKS):
            if head[bank] is None and prefetch[bank]:
                entry = prefetch[bank].popleft()
                head[bank] = (entry[0], entry[1])

        # bank reads
        for bank in range(BANKS):
            if reading[bank]:
                in_flight[bank].append((cycle + config.read_latency, bank_memory[bank].popleft()))

        # drain writes, reads win
        for index in range(config.drain_buffers):
            drain = drains[index]
            if drain is None:
                continue
            bank = drain.bank
            if reading[bank] or len(bank_memory[bank]) >= config.bank_depth:
                drain_blocked += 1
                continue
            ray = drain.rays[drain.position]
            bank_memory[bank].append((ray, drain.generation))
            bank_writes[bank] += 1
            bank_peak[bank] = max(bank_peak[bank], len(bank_memory[bank]))
            drain.position += 1
            if drain.position == len(drain.rays):
                drain.generation.written += 1
                drains[index] = None

        # run former
        if collect_closed and drain_free:
            bank = closed_run[1]
            if any(drain is not None and drain.bank == bank for drain in drains):
                drain_free = []
        if collect_closed and drain_free:
            rays_of_run, bank, owner = closed_run
            drains[drain_free[0]] = Drain(rays_of_run, bank, owner)
            collect_closed = False
            closed_run = None
        if not collect_closed and skid:
            item = skid.popleft()
            if item is CLOSE:
                if collect:
                    close_run()
                if filling is not None:
                    close_generation()
            else:
                skid_rays -= 1
                position = len(collect)
                while position > 0 and collect[position - 1][0] > item[0]:
                    position -= 1
                collect.insert(position, item)
                if len(collect) == config.run_length:
                    close_run()

        # intake
        ray_ready = skid_start < 2
        offered = next_ray < count and offer[next_ray] <= cycle
        if offered and ray_ready:
            ray = rays[next_ray]
            next_ray += 1
            skid.append(ray)
            skid_rays += 1
            transfers.append((cycle, ray))
            rays_in += 1
            idle = 0
        else:
            if offered:
                intake_stalls += 1
            idle += 1
            if idle == config.idle_close:
                skid.append(CLOSE)

        # forget after an empty period
        if forget:
            previous_address = None
            if current_valid:
                freed = current_line + 1
            current_valid = False
            forgets += 1

        cycle += 1

    return {
        "cycles": cycle, "pairs": pairs, "pair_cycles": pair_cycles, "pair_lines": pair_lines,
        "transfers": transfers, "requests": requests, "errors": errors,
        "deadlock": pairs_out < count, "intake_stalls": intake_stalls,
        "latency_awaited": latency_awaited, "latency_all": latency_all,
        "pair_stall": pair_stall, "merge_idle": merge_idle, "bank_writes": bank_writes,
        "bank_peak": bank_peak, "match_peak": match_peak, "unused_peak": unused_peak,
        "drain_blocked": drain_blocked,
        "forgets": forgets,
        "generations": len(generations), "arrival": arrival, "stall_kind": stall_kind,
    }



# ============================================================================
# Workloads
# ============================================================================

def sustained(order, run_length, count, seed, rays_per_line=4):
    """A ray every cycle; each generation window draws from a pool of addresses."""
    generator = random.Random(seed)
    window = BANKS * run_length
    pool_size = window // rays_per_line
    addresses = []
    for index in range(count // window):
        shape = order
        if order == "mixed":
            shape = generator.choice(("random", "ascending", "descending"))
        if shape == "ascending":
            base = index * 4096
        elif shape == "descending":
            base = (1 << 24) - (index + 1) * 4096
        else:
            base = None
        if base is None:
            pool = generator.sample(range(1, 1 << 24), pool_size)
            if index == 0:
                pool[0] = 0
        else:
            pool = generator.sample(range(base, base + 4096), pool_size)
        draws = [generator.choice(pool) for _ in range(window)]
        if shape == "ascending":
            draws.sort()
        elif shape == "descending":
            draws.sort(reverse=True)
        addresses.extend(draws)
    rays = [(address, number) for number, address in enumerate(addresses)]
    return Workload(f"{order}", rays, [0] * len(rays))


def single_ray_lines(count, seed):
    generator = random.Random(seed)
    addresses = generator.sample(range(1 << 24), count)
    rays = [(address, number) for number, address in enumerate(addresses)]
    return Workload("single-ray lines", rays, [0] * count)


def miss_then_hits(run_length, count, seed, lines, latency):
    workload = sustained("random", run_length, count, seed)
    workload.miss = {line: latency for line in lines}
    workload.name = "L1 miss, then hits"
    return workload


def short_bursts(count, seed, burst, gap):
    """Bursts shorter than a run, separated by exactly the idle close count."""
    generator = random.Random(seed)
    addresses = []
    for index in range((count + burst - 1) // burst):
        pool = generator.sample(range(1, 1 << 24), max(1, burst // 4))
        if index == 0:
            pool[0] = 0
        addresses.extend(generator.choice(pool) for _ in range(burst))
    addresses = addresses[:count]
    rays = [(address, number) for number, address in enumerate(addresses)]
    offer = [(number // burst) * (burst + gap) + number % burst for number in range(count)]
    return Workload(f"bursts of {burst}, gaps of {gap}", rays, offer)


def return_bursts(count, seed, gap):
    """Lines of one ray each, returned back to back while the pairing unit waits."""
    generator = random.Random(seed)
    addresses = []
    offer = []
    burst = 8
    for index in range(count // burst):
        singles = sorted(generator.sample(range(1, 1 << 24), burst - 2))
        addresses.extend([0, 0] + singles)
        offer.extend([index * gap] * burst)
    rays = [(address, number) for number, address in enumerate(addresses)]
    return Workload("return bursts", rays, offer)


def burst_case(run_length, case, generations=30):
    """The testbench's directed burst cases: ascending addresses, four rays a
    line, and in the middle generation one-ray lines, then a line answered
    late, so that the lines behind it return as a burst."""
    ones, late, heavy = ((10, 49, 0), (10, 49, 8), (8, 51, 8))[case]
    group = BANKS * run_length
    heavy_lines = heavy if heavy else 2 * run_length - ones
    heavy_rays = group - ones
    addresses = []
    address = 0x010000
    late_line = None
    for generation in range(generations):
        if generation != generations // 2:
            for index in range(group):
                addresses.append(address + index // 4)
            address += group // 4
            continue
        addresses.extend(range(address, address + ones))
        address += ones
        late_line = address - 0x010000
        for index in range(heavy_lines):
            addresses.extend([address] * (heavy_rays // heavy_lines + (1 if index < heavy_rays % heavy_lines else 0)))
            address += 1
    rays = [(address, number) for number, address in enumerate(addresses)]
    workload = Workload(f"burst case {case + 1}", rays, [0] * len(rays))
    workload.miss = {64: 48, late_line: late}
    return workload


def build(spec):
    kind = spec["kind"]
    if kind == "sustained":
        workload = sustained(spec["order"], spec["run_length"], spec["count"], spec["seed"])
        workload.ready_duty = spec.get("ready", 1.0)
        return workload
    if kind == "single":
        return single_ray_lines(spec["count"], spec["seed"])
    if kind == "miss":
        return miss_then_hits(spec["run_length"], spec["count"], spec["seed"],
                              spec["lines"], spec["latency"])
    if kind == "return":
        return return_bursts(spec["count"], spec["seed"], spec["gap"])
    if kind == "burst case":
        return burst_case(spec["run_length"], spec["case"])
    if kind == "bursts":
        return short_bursts(spec["count"], spec["seed"], spec["burst"], spec["gap"])
    raise ValueError(kind)


# ============================================================================
# Measurement
# ============================================================================

def measure(config, workload, result):
    cycles = result["pair_cycles"]
    count = len(cycles)
    if count > 2002:
        first, last = 999, count - 1001
        # the window of interface section 5 opens after the line answered at the bound
        if config.bound_request >= 0:
            bound_arrival = result["arrival"].get(config.bound_request, cycles[-1])
            while first < last and cycles[first] <= bound_arrival:
                first += 1
        window_pairs = last - first
        window_cycles = cycles[last] - cycles[first]
    else:
        window_pairs, window_cycles = count, max(1, result["cycles"])
    seen = set(cycles)
    held = 0
    if count > 2002:
        for cycle in range(cycles[first], cycles[last]):
            if cycle not in seen and result["stall_kind"].get(cycle - 1) == "line held":
                held += 1
    expected = reference(result["transfers"], config.run_length, config.idle_close,
                         pair_cycles=cycles, forget_delay=config.forget_delay)
    mismatch = []
    if result["pairs"] != expected["pairs"]:
        mismatch.append("pair order")
    if result["requests"] != expected["requests"]:
        mismatch.append("requests")
    if result["pair_lines"] != expected["lines"]:
        mismatch.append("lines")
    if result["deadlock"]:
        mismatch.append("deadlock")
    mismatch.extend(result["errors"][:3])
    banks_used = sum(1 for writes in result["bank_writes"] if writes)
    after_miss = None
    if workload.miss and count > 2002:
        seen = set(cycles)
        arrival = result["arrival"][min(workload.miss)]
        start = min(cycle for cycle in cycles if cycle >= arrival)
        after_miss = sum(1 for cycle in range(start, cycles[count - 1001]) if cycle not in seen)
    return {
        "name": workload.name,
        "rate": window_pairs / window_cycles,
        "bubbles": window_cycles - window_pairs,
        "held": held,
        "rays_per_line": count / max(1, len(result["requests"])),
        "awaited": max(result["latency_awaited"], default=0),
        "awaited_count": len(result["latency_awaited"]),
        "latency_max": max(result["latency_all"], default=0),
        "intake_stalls": result["intake_stalls"],
        "banks_used": banks_used,
        "bank_writes": result["bank_writes"],
        "bank_peak": max(result["bank_peak"]),
        "match_peak": result["match_peak"],
        "unused_peak": result["unused_peak"],
        "drain_blocked": result["drain_blocked"],
        "merge_idle": dict(result["merge_idle"]),
        "pair_stall": dict(result["pair_stall"]),
        "forgets": result["forgets"],
        "after_miss": after_miss,
        "check": "ok" if not mismatch else ", ".join(mismatch),
        "offered": len(workload.rays) / max(len(workload.rays), workload.offer[-1] + 1),
    }


def run_job(job):
    label, config, spec = job
    workload = build(spec)
    result = simulate(config, workload)
    metrics = measure(config, workload, result)
    metrics["label"] = label
    metrics["config"] = config
    return metrics


# ============================================================================
# Runs
# ============================================================================

SUSTAINED_RAYS = 24576
ORDERS = ("random", "ascending", "descending")


def chosen(**changes):
    return dataclasses.replace(Config(), **changes)


# An in-order L1 with latencies of 16 to 48 cycles and credit waits of 1 to 8
VARYING_RAYS = 12288
VARYING_SEEDS = (1, 2, 3, 4, 5, 6)


def varying(seed, **changes):
    return chosen(hit_latency=16, hit_latency_max=48, credit_wait_min=1, l1_seed=seed, **changes)


def main_jobs():
    jobs = []
    for run_length in (16, 24, 32, 48):
        for order in ORDERS:
            jobs.append((("sustained", run_length, order), chosen(run_length=run_length),
                         dict(kind="sustained", order=order, run_length=run_length,
                              count=SUSTAINED_RAYS, seed=11)))
    jobs.append((("other", "mixed orders, RUN_LENGTH 48"), chosen(run_length=48),
                 dict(kind="sustained", order="mixed", run_length=48, count=SUSTAINED_RAYS, seed=12)))
    jobs.append((("other", "single-ray lines"), chosen(),
                 dict(kind="single", count=8192, seed=13)))
    jobs.append((("other", "one L1 miss of 200 cycles, then hits"), chosen(),
                 dict(kind="miss", run_length=32, count=SUSTAINED_RAYS, seed=14, lines=[1500],
                      latency=200)))
    jobs.append((("other", "L1 miss of 200 cycles every 128 lines"), chosen(),
                 dict(kind="miss", run_length=32, count=SUSTAINED_RAYS, seed=14,
                      lines=list(range(500, SUSTAINED_RAYS // 4, 128)), latency=200)))
    jobs.append((("other", "bursts of 24, idle 8 = IDLE_CLOSE"), chosen(idle_close=8),
                 dict(kind="bursts", count=SUSTAINED_RAYS // 2, seed=15, burst=24, gap=8)))
    jobs.append((("other", "bursts of 40, idle 8 = IDLE_CLOSE"), chosen(idle_close=8),
                 dict(kind="bursts", count=SUSTAINED_RAYS // 2, seed=16, burst=40, gap=8)))
    jobs.append((("other", "pair_ready high 70% of cycles"), chosen(),
                 dict(kind="sustained", order="random", run_length=32, count=SUSTAINED_RAYS // 2,
                      seed=17, ready=0.7)))
    jobs.append((("other", "return bursts after empty, address 0 first"), chosen(),
                 dict(kind="return", count=4096, seed=18, gap=200)))
    for seed in VARYING_SEEDS:
        jobs.append((("varying", seed), varying(seed),
                     dict(kind="sustained", order="random", run_length=32, count=VARYING_RAYS,
                          seed=100 + seed)))
    return jobs


def sizing_jobs():
    jobs = []
    for drains in (2, 3):
        for run_length in (16, 32, 48):
            for order in ORDERS:
                jobs.append((("drain", drains, run_length, order),
                             chosen(drain_buffers=drains, run_length=run_length),
                             dict(kind="sustained", order=order, run_length=run_length,
                                  count=SUSTAINED_RAYS, seed=21)))
    for latency, depth in ((2, 2), (2, 3), (3, 3), (3, 4), (3, 5)):
        for order in ORDERS:
            jobs.append((("prefetch", latency, depth, order),
                         chosen(read_latency=latency, prefetch_depth=depth),
                         dict(kind="sustained", order=order, run_length=32,
                              count=SUSTAINED_RAYS, seed=22)))
    for cap in (2, 3, 4, 6, 7, 8, 10):
        for seed in (31, 32, 33, 34, 35, 36):
            jobs.append((("credit", cap, "sustained", seed), chosen(credit_cap=cap),
                         dict(kind="sustained", order="random", run_length=32,
                              count=SUSTAINED_RAYS, seed=seed)))
        jobs.append((("credit", cap, "single", 0), chosen(credit_cap=cap),
                     dict(kind="single", count=8192, seed=35)))
    for run_length in (16, 32, 48):
        for delay in (0, run_length // 2, run_length, run_length + 16):
            for seed in (41, 42, 43, 44):
                jobs.append((("start", run_length, delay, seed),
                             chosen(run_length=run_length, start_delay=delay),
                             dict(kind="sustained", order="mixed", run_length=run_length,
                                  count=SUSTAINED_RAYS, seed=seed)))
    for bypass in ("none", "awaited", "next"):
        for staging in (2, 3):
            for kind in ("sustained", "single", "miss", "return"):
                spec = {"sustained": dict(kind="sustained", order="random", run_length=32,
                                          count=SUSTAINED_RAYS, seed=51),
                        "single": dict(kind="single", count=8192, seed=52),
                        "miss": dict(kind="miss", run_length=32, count=SUSTAINED_RAYS, seed=54,
                                     lines=[1500], latency=200),
                        "return": dict(kind="return", count=4096, seed=53, gap=200)}[kind]
                jobs.append((("staging", bypass, staging, kind),
                             chosen(bypass=bypass, staging=staging), spec))
    for latency in (24, 64, 96, 112, 120):
        jobs.append((("hit", latency), chosen(hit_latency=latency),
                     dict(kind="sustained", order="random", run_length=32,
                          count=SUSTAINED_RAYS, seed=61)))
    for staging in (3, 4, 5, 6):
        for seed in range(1, 21):
            jobs.append((("varying staging", staging, seed), varying(seed, staging=staging),
                         dict(kind="sustained", order="random", run_length=32, count=VARYING_RAYS,
                              seed=100 + seed)))
    return jobs


# A workload shaped like the testbench's rate scan, drawn by the model: each
# seed draws its own rays and L1 latencies, and request 64 is answered at the
# latency bound, which opens the window of interface section 5. The model
# loses pairs less often than the RTL, so the scan runs 3,000 seeds and must
# see the design before the change lose some.
RATE_SEEDS = 3000
RATE_RAYS = 6144
RATE_ATTEMPTS = (
    ("before: 5 staging registers", 22, dict(staging=5)),
    ("credits: CREDIT_CAP 6", 22, dict(staging=5, credit_cap=6)),
    ("credits: CREDIT_CAP 4", 22, dict(staging=5, credit_cap=4)),
    ("credits: a grant every other cycle", 22, dict(staging=5, credit_pace=2)),
    ("ahead: any free register, no write", 22, dict(staging=5, bypass="ahead")),
    ("deeper: 6 staging registers", 22, dict(staging=6)),
    ("5 staging registers", 19, dict(staging=5)),
    ("chosen: 6 staging registers", 19, dict(staging=6)),
)


def rate_jobs(seeds):
    jobs = []
    for name, run_length, changes in RATE_ATTEMPTS:
        for seed in range(1, seeds + 1):
            count = (RATE_RAYS // (BANKS * run_length)) * BANKS * run_length
            jobs.append((("rate", name, run_length, seed),
                         varying(seed, run_length=run_length, bound_request=64, **changes),
                         dict(kind="sustained", order="random", run_length=run_length,
                              count=count, seed=1000 + seed)))
    return jobs


def rate_scan(jobs_allowed, seeds):
    began = time.time()
    with multiprocessing.get_context("fork").Pool(jobs_allowed) as pool:
        results = pool.map(run_job, rate_jobs(seeds), chunksize=8)
    rows = []
    chosen_lost = None
    before_lost = None
    failures = [result for result in results if result["check"] != "ok"]
    for name, run_length, changes in RATE_ATTEMPTS:
        picked = [result for result in results if result["label"][1] == name and result["label"][2] == run_length]
        lossy = [result for result in picked if result["bubbles"]]
        lost = sum(result["bubbles"] for result in picked)
        worst = max(picked, key=lambda result: result["bubbles"])
        rows.append((name, run_length, len(picked), len(lossy), lost,
                     f"{worst['rate']:.6f}" if lossy else "1.000000",
                     " ".join(str(result["label"][3]) for result in lossy[:6])))
        if name.startswith("chosen"):
            chosen_lost = lost
        if name.startswith("before"):
            before_lost = lost
    print_table(f"Rate scan: the workload at seeds 1 to {seeds}, varying L1, window after the bound line",
                ("attempt", "RUN_LENGTH", "seeds", "seeds with a loss", "lost pairs", "worst rate",
                 "first seeds with a loss"), rows)
    for result in failures:
        print("REFERENCE MISMATCH", result["label"], result["check"])
    print(f"{len(results)} runs, {len(failures)} reference mismatches, {time.time() - began:.0f} s")
    if before_lost == 0:
        print("the design before the change lost no pair, so this scan does not tell the attempts apart")
    return 0 if chosen_lost == 0 and before_lost and not failures else 1


# ----------------------------------------------------------------------------
# Two-port line buffer
# ----------------------------------------------------------------------------
# Staging depth and bypass of the two-port derivative, at the smallest and
# largest run length that the ring can program and at the chosen default.
# Each attempt runs the workload at every seed, the three burst cases and the
# sustained order runs, and must lose no pair and keep line return to first
# pair within five cycles.
# Attempts that lose pairs within the first 1,000 seeds stop there.
TWO_PORT_ATTEMPTS = (
    ("2 registers, bypass of the next line", 1000, dict(staging=2, bypass="next")),
    ("2 registers, no bypass", 1000, dict(staging=2, bypass="none")),
    ("3 registers, bypass of the next line", None, dict(staging=3, bypass="next")),
    ("chosen: 3 registers, no bypass", None, dict(staging=3, bypass="none")),
)
TWO_PORT_LATENCY = 5


def burst_config(run_length, **changes):
    return chosen(run_length=run_length, hit_latency=16, hit_latency_max=0, credit_wait_min=1,
                  credit_to_line=1, bound_request=64, two_port=True, **changes)


def two_port_jobs(seeds, run_lengths):
    jobs = []
    for name, seed_cap, changes in TWO_PORT_ATTEMPTS:
        for run_length in run_lengths:
            count = (RATE_RAYS // (BANKS * run_length)) * BANKS * run_length
            for seed in range(1, min(seeds, seed_cap or seeds) + 1):
                jobs.append((("seed", name, run_length, seed),
                             varying(seed, run_length=run_length, bound_request=64, two_port=True, **changes),
                             dict(kind="sustained", order="random", run_length=run_length,
                                  count=count, seed=1000 + seed)))
            for case in range(3):
                jobs.append((("burst", name, run_length, case), burst_config(run_length, **changes),
                             dict(kind="burst case", run_length=run_length, case=case)))
                if name == TWO_PORT_ATTEMPTS[0][0]:
                    jobs.append((("burst", "unbounded", run_length, case),
                                 burst_config(run_length, staging=64, bypass="next"),
                                 dict(kind="burst case", run_length=run_length, case=case)))
            for order in ORDERS + ("mixed",):
                jobs.append((("order", name, run_length, order),
                             chosen(run_length=run_length, two_port=True, **changes),
                             dict(kind="sustained", order=order, run_length=run_length,
                                  count=SUSTAINED_RAYS, seed=11)))
    return jobs


def two_port_sizing(jobs_allowed, seeds, run_lengths):
    began = time.time()
    with multiprocessing.get_context("fork").Pool(jobs_allowed) as pool:
        results = pool.map(run_job, two_port_jobs(seeds, run_lengths), chunksize=16)
    failures = [result for result in results if result["check"] != "ok"]
    by_label = {result["label"]: result for result in results}
    rows = []
    chosen_ok = True
    for name, seed_cap, changes in TWO_PORT_ATTEMPTS:
        for run_length in run_lengths:
            picked = [result for result in results if result["label"][1:3] == (name, run_length)]
            seeds_run = [result for result in picked if result["label"][0] == "seed"]
            bursts = [result for result in picked if result["label"][0] == "burst"]
            orders = [result for result in picked if result["label"][0] == "order"]
            lossy = [result for result in seeds_run if result["bubbles"]]
            latency = max(result["awaited"] for result in picked)
            unbounded = [by_label[("burst", "unbounded", run_length, case)]["bubbles"] for case in range(3)]
            burst_lost = [result["bubbles"] - floor for result, floor in zip(bursts, unbounded)]
            lost = (sum(result["bubbles"] for result in seeds_run) + sum(burst_lost)
                    + sum(result["bubbles"] for result in orders))
            rows.append((name, run_length, len(seeds_run), len(lossy),
                         sum(result["bubbles"] for result in seeds_run),
                         " ".join(f"{result['bubbles']}-{floor}" for result, floor in zip(bursts, unbounded)),
                         " ".join(str(result["bubbles"]) for result in orders),
                         latency, " ".join(str(result["label"][3]) for result in lossy[:4])))
            if name.startswith("chosen"):
                chosen_ok &= lost == 0 and latency <= TWO_PORT_LATENCY
    print_table(f"Two-port line buffer: seeds 1 to {seeds} (varying L1), burst cases 1 to 3, "
                "order runs (random ascending descending mixed)",
                ("attempt", "RUN_LENGTH", "seeds", "seeds with a loss", "lost pairs", "burst cases",
                 "order runs", "line to pair", "first seeds with a loss"), rows)
    for result in failures:
        print("REFERENCE MISMATCH", result["label"], result["check"])
    print("Burst cases read bubbles less those of an unbounded line path (two ports, 64 staging registers,")
    print("bypass of the next line), which follow the late line's own arrival.")
    print(f"{len(results)} runs, {len(failures)} reference mismatches, {time.time() - began:.0f} s")
    return 0 if chosen_ok and not failures else 1


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    line = "  ".join(f"{str(item):>{width}}" for item, width in zip(header, widths))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{str(item):>{width}}" for item, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description="node fetcher throughput model")
    parser.add_argument("--quick", action="store_true", help="sustained workload table only")
    parser.add_argument("--rate-scan", action="store_true",
                        help="the workload at 400 seeds for each line path attempt")
    parser.add_argument("--seeds", type=int, default=RATE_SEEDS, help="seeds of the rate scan")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--two-port", action="store_true",
                        help="staging depth and bypass of the two-port line buffer")
    parser.add_argument("--run-lengths", default="16,48", help="run lengths of the two-port sizing")
    arguments = parser.parse_args()
    if arguments.rate_scan:
        return rate_scan(arguments.jobs, arguments.seeds)
    if arguments.two_port:
        return two_port_sizing(arguments.jobs, arguments.seeds,
                               [int(length) for length in arguments.run_lengths.split(",")])

    began = time.time()
    jobs = main_jobs() + ([] if arguments.quick else sizing_jobs())
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = pool.map(run_job, jobs, chunksize=1)
    by_label = {result["label"]: result for result in results}
    failures = [result for result in results if result["check"] != "ok"]

    base = Config()
    print("Node fetcher throughput model")
    print(f"drain buffers {base.drain_buffers}, prefetch depth {base.prefetch_depth} "
          f"(bank read to head refill {base.read_latency} cycles), start delay RUN_LENGTH + 16, "
          f"CREDIT_CAP {base.credit_cap}, credit to line {base.credit_to_line} cycles, "
          f"staging {base.staging} with bypass of the next line, L1 hit latency {base.hit_latency}")
    print("Every run is checked against the reference pair order, request sequence and pair data.")

    rows = []
    sustained_ok = True
    for run_length in (16, 24, 32, 48):
        for order in ORDERS:
            result = by_label[("sustained", run_length, order)]
            sustained_ok &= result["bubbles"] == 0 and result["check"] == "ok"
            rows.append((run_length, order, f"{result['rays_per_line']:.2f}", f"{result['rate']:.3f}",
                         result["bubbles"], result["intake_stalls"], result["awaited"],
                         result["match_peak"], result["bank_peak"], result["check"]))
    print_table("Sustained workload: a ray every cycle, pair_ready high",
                ("RUN_LENGTH", "order", "rays/line", "pair_rate", "bubbles", "intake stalls",
                 "line to pair", "match peak", "bank peak", "reference"), rows)

    rows = []
    for seed in VARYING_SEEDS:
        result = by_label[("varying", seed)]
        sustained_ok &= result["held"] == 0 and result["check"] == "ok"
        rows.append((seed, f"{result['rays_per_line']:.2f}", f"{result['rate']:.6f}", result["bubbles"],
                     result["held"], result["bubbles"] - result["held"], result["unused_peak"],
                     result["match_peak"], result["check"]))
    print_table("Varying L1: in order, latency 16 to 48, credit wait 1 to 8, RUN_LENGTH 32, "
                f"{VARYING_RAYS} rays",
                ("L1 seed", "rays/line", "pair_rate", "bubbles", "line held", "line late",
                 "unused peak", "match peak", "reference"), rows)

    rows = []
    for label in [label for label in by_label if label[0] == "other"]:
        result = by_label[label]
        banks = "/".join(str(writes) for writes in result["bank_writes"])
        rows.append((label[1], f"{result['offered']:.3f}", f"{result['rays_per_line']:.2f}",
                     f"{result['rate']:.3f}", result["bubbles"],
                     "-" if result["after_miss"] is None else result["after_miss"],
                     result["awaited"], result["latency_max"], banks, result["check"]))
    print_table("Other workloads, RUN_LENGTH 32 unless named",
                ("workload", "offered", "rays/line", "pair_rate", "bubbles", "after miss",
                 "line to pair", "max", "rays written per bank", "reference"), rows)

    if not arguments.quick:
        rows = []
        for drains in (2, 3):
            for run_length in (16, 32, 48):
                picked = [by_label[("drain", drains, run_length, order)] for order in ORDERS]
                rows.append((drains, run_length,
                             " ".join(f"{result['rate']:.3f}" for result in picked),
                             " ".join(str(result["intake_stalls"]) for result in picked),
                             max(result["drain_blocked"] for result in picked)))
        print_table("Drain buffers (random ascending descending)",
                    ("drain buffers", "RUN_LENGTH", "pair_rate", "intake stalls", "blocked writes"), rows)

        rows = []
        for latency, depth in ((2, 2), (2, 3), (3, 3), (3, 4), (3, 5)):
            picked = [by_label[("prefetch", latency, depth, order)] for order in ORDERS]
            rows.append((latency, depth, " ".join(f"{result['rate']:.3f}" for result in picked),
                         " ".join(str(result["merge_idle"].get("head missing", 0)) for result in picked)))
        print_table("Prefetch FIFO depth, RUN_LENGTH 32 (random ascending descending)",
                    ("read to refill", "depth", "pair_rate", "head missing cycles"), rows)

        rows = []
        for cap in (2, 3, 4, 6, 7, 8, 10):
            picked = [by_label[("credit", cap, "sustained", seed)] for seed in (31, 32, 33, 34, 35, 36)]
            single = by_label[("credit", cap, "single", 0)]
            rows.append((cap, f"{cap / (base.credit_to_line + 2):.2f}",
                         " ".join(f"{result['rate']:.4f}" for result in picked),
                         " ".join(str(result["bubbles"]) for result in picked),
                         f"{single['rate']:.3f}"))
        print_table(f"CREDIT_CAP at a credit to line latency of {base.credit_to_line} cycles "
                    "(sustained random, six seeds)",
                    ("CREDIT_CAP", "line limit", "pair_rate", "bubbles", "single-ray lines"), rows)

        rows = []
        for run_length in (16, 32, 48):
            for delay in (0, run_length // 2, run_length, run_length + 16):
                picked = [by_label[("start", run_length, delay, seed)] for seed in (41, 42, 43, 44)]
                rows.append((run_length, delay, " ".join(str(result["bubbles"]) for result in picked),
                             max(result["merge_idle"].get("not written", 0) for result in picked)))
        print_table("Start delay of a generation written while the merge is idle "
                    "(mixed orders, four seeds)",
                    ("RUN_LENGTH", "start delay", "bubbles", "merge waits on writes"), rows)

        rows = []
        for bypass in ("none", "awaited", "next"):
            for staging in (2, 3):
                picked = [by_label[("staging", bypass, staging, kind)]
                          for kind in ("sustained", "single", "miss", "return")]
                rows.append((bypass, staging, " ".join(f"{result['rate']:.3f}" for result in picked[:3]),
                             picked[2]["after_miss"],
                             max(result["awaited"] for result in picked), picked[3]["latency_max"]))
        print_table("Line staging (pair_rate for sustained random, single-ray lines, one miss)",
                    ("bypass", "staging", "pair_rate", "after miss", "line to pair",
                     "return burst max"), rows)

        rows = []
        for staging in (3, 4, 5, 6):
            picked = [by_label[("varying staging", staging, seed)] for seed in range(1, 21)]
            rows.append((staging, sum(1 for result in picked if result["held"]),
                         sum(result["held"] for result in picked),
                         max(result["held"] for result in picked),
                         sum(1 for result in picked if result["bubbles"] == 0)))
        print_table("Staging registers under the varying L1 (20 seeds, bubbles with the awaited line "
                    "already held in the line buffer)",
                    ("staging", "seeds with held bubbles", "held bubbles", "worst seed",
                     "seeds at 1.000"), rows)

        rows = []
        for latency in (24, 64, 96, 112, 120):
            result = by_label[("hit", latency)]
            rows.append((latency, f"{result['rate']:.3f}", result["bubbles"], result["match_peak"]))
        print_table("L1 hit latency covered by the match queue (sustained random)",
                    ("hit latency", "pair_rate", "bubbles", "match peak"), rows)

    print()
    for result in failures:
        print("REFERENCE MISMATCH", result["label"], result["check"])
    print(f"FIGURE pair_rate {by_label[('sustained', 32, 'random')]['rate']:.3f}")
    print(f"{len(results)} runs, {len(failures)} reference mismatches, "
          f"sustained workload {'without' if sustained_ok else 'WITH'} bubbles, "
          f"{time.time() - began:.0f} s")
    return 0 if sustained_ok and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
