# ============================================================================
# nf_reference.py : reference pair order and request sequence
# ============================================================================
"""The pair order depends only on the cycles of the ray transfers and on the
run length and idle close count in force at each edge.  The request sequence
also needs the cycles at which pairs leave, because they tell when the fetcher
was empty.  One call covers the traffic between two core resets.

Log format read by check_log, one event a line, cycles decimal, data hex:

    R <cycle> <ray>        ray transfer at the intake
    P <cycle> <ray>        pair transfer, ray part
    Q <cycle> <address>    request transfer
    C <cycle> <run> <idle> run length and idle close count, both decimal and
                           as the core uses them, in force from that edge
"""

import argparse
import sys

BANKS = 8
ADDRESS_MASK = (1 << 24) - 1


def ray_address(ray):
    if isinstance(ray, tuple):
        return ray[0]
    return ray & ADDRESS_MASK


# ----------------------------------------------------------------------------
# Runs and generations
# ----------------------------------------------------------------------------

def form_generations(transfers, run_length=32, idle_close=16, final_close=True, changes=()):
    """Return a list of generations, each a list of runs (bank, [rays]).

    changes lists (cycle, run_length, idle_close) in cycle order, the values
    in force from that edge on.  A run holds at most the run length in force
    at the edge that accepted its first ray.  An idle close event comes at the
    first edge at which at least the idle close count in force at that edge
    has passed without a transfer, once in each stretch without one.
    """
    generations = []
    runs = []
    collect = []
    next_bank = 0
    start_bank = 0

    def close_run():
        nonlocal collect, start_bank
        if not runs:
            start_bank = next_bank
        bank = (start_bank + len(runs)) % BANKS
        runs.append((bank, collect))
        collect = []
        if len(runs) == BANKS:
            close_generation()

    def close_generation():
        nonlocal runs, next_bank
        if runs:
            next_bank = (runs[-1][0] + 1) % BANKS
            generations.append(runs)
            runs = []

    def close_event():
        if collect:
            close_run()
        close_generation()

    def in_force(cycle):
        length, idle = run_length, idle_close
        for start, new_length, new_idle in changes:
            if start > cycle:
                break
            length, idle = new_length, new_idle
        return length, idle

    # The count saturates, and no copy exceeds 255
    def idle_closes(previous, cycle):
        for edge in range(previous + 1, min(cycle, previous + 256)):
            if edge - previous >= in_force(edge)[1]:
                return True
        return False

    previous = None
    limit = run_length
    for cycle, ray in transfers:
        if previous is not None and idle_closes(previous, cycle):
            close_event()
        previous = cycle
        if not collect:
            limit = in_force(cycle)[0]

        # Stable insertion: a ray goes after every ray with an address <= its own.
        address = ray_address(ray)
        position = len(collect)
        while position > 0 and ray_address(collect[position - 1]) > address:
            position -= 1
        collect.insert(position, ray)
        if len(collect) == limit:
            close_run()

    if final_close:
        close_event()
    return generations


def merge_generation(runs):
    """Merge order of one generation: lowest address, ties to the lowest bank."""
    keyed = []
    for bank, rays in runs:
        for position, ray in enumerate(rays):
            keyed.append((ray_address(ray), bank, position, ray))
    keyed.sort(key=lambda item: item[:3])
    return [(item[3], item[1]) for item in keyed]


# ----------------------------------------------------------------------------
# Empty periods
# ----------------------------------------------------------------------------

def forget_points(order, transfer_cycle, pair_cycles, forget_delay):
    """Indices in pair order before which the fetcher forgot its address.

    The fetcher is empty in a cycle when every ray transferred in an earlier
    cycle has left as a pair in an earlier cycle.  It forgets at the end of
    the forget_delay-th consecutive empty cycle.
    """
    points = set()
    count = len(order)
    later_first = [0] * (count + 1)
    later_first[count] = float("inf")
    for index in range(count - 1, -1, -1):
        later_first[index] = min(later_first[index + 1], transfer_cycle[index])
    for index in range(1, count):
        empty_cycles = later_first[index] - pair_cycles[index - 1]
        if empty_cycles >= forget_delay:
            points.add(index)
    return points


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

def reference(transfers, run_length=32, idle_close=16, pair_cycles=None,
              forget_delay=4, forget_before=None, final_close=True, changes=()):
    """Pair order and requests for one reset period.

    transfers    : list of (cycle, ray) in transfer order; ray is an int
                   (address in bits 23:0) or a tuple whose first item is the
                   address
    pair_cycles  : optional cycles of the pair transfers, in pair order, to
                   find the empty periods; forget_before may name them instead
    changes      : (cycle, run_length, idle_close) values in force from each
                   cycle on, as for form_generations

    Returns a dict with pairs (rays in pair order), banks (bank of each pair),
    generation (index of each pair's generation), requests (addresses in
    order) and lines (line number of each pair, counted from 0).
    """
    generations = form_generations(transfers, run_length, idle_close, final_close, changes)
    pairs = []
    banks = []
    generation_of = []
    for index, runs in enumerate(generations):
        for ray, bank in merge_generation(runs):
            pairs.append(ray)
            banks.append(bank)
            generation_of.append(index)

    if forget_before is None:
        forget_before = set()
        if pair_cycles is not None:
            cycle_of = {}
            for cycle, ray in transfers:
                cycle_of[ray] = cycle
            transfer_cycle = [cycle_of[ray] for ray in pairs]
            forget_before = forget_points(pairs, transfer_cycle, pair_cycles, forget_delay)

    requests = []
    lines = []
    previous = None
    for index, ray in enumerate(pairs):
        address = ray_address(ray)
        if previous is None or address != previous or index in forget_before:
            requests.append(address)
        previous = address
        lines.append(len(requests) - 1)

    return {"pairs": pairs, "banks": banks, "generation": generation_of,
            "requests": requests, "lines": lines,
            "forget_before": sorted(forget_before)}


# ----------------------------------------------------------------------------
# Log check
# ----------------------------------------------------------------------------

def read_log(path):
    rays, pairs, requests, changes = [], [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "C":
                changes.append((int(fields[1]), int(fields[2]), int(fields[3])))
                continue
            if len(fields) != 3:
                continue
            kind, cycle, value = fields[0], int(fields[1]), int(fields[2], 16)
            if kind == "R":
                rays.append((cycle, value))
            elif kind == "P":
                pairs.append((cycle, value))
            elif kind == "Q":
                requests.append((cycle, value))
    return rays, pairs, requests, sorted(changes)


def check_log(path, run_length, idle_close, forget_delay):
    rays, pairs, requests, changes = read_log(path)
    observed_pairs = [value for _, value in pairs]
    expected = reference(rays, run_length, idle_close,
                         pair_cycles=[cycle for cycle, _ in pairs],
                         forget_delay=forget_delay, changes=changes)
    errors = []
    if len(set(value for _, value in rays)) != len(rays):
        errors.append("rays in the log are not unique, order check is ambiguous")
    for index, (seen, wanted) in enumerate(zip(observed_pairs, expected["pairs"])):
        if seen != wanted:
            errors.append(f"pair {index}: ray {seen:016x}, expected {wanted:016x}")
            break
    if len(observed_pairs) != len(expected["pairs"]):
        errors.append(f"{len(observed_pairs)} pairs, expected {len(expected['pairs'])}")
    observed_requests = [value for _, value in requests]
    for index, (seen, wanted) in enumerate(zip(observed_requests, expected["requests"])):
        if seen != wanted:
            errors.append(f"request {index}: address {seen:06x}, expected {wanted:06x}")
            break
    if len(observed_requests) != len(expected["requests"]):
        errors.append(f"{len(observed_requests)} requests, expected {len(expected['requests'])}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="check a transfer log against the reference order")
    parser.add_argument("log")
    parser.add_argument("--run-length", type=int, default=32)
    parser.add_argument("--idle-close", type=int, default=16)
    parser.add_argument("--forget-delay", type=int, default=4)
    arguments = parser.parse_args()
    errors = check_log(arguments.log, arguments.run_length, arguments.idle_close,
                       arguments.forget_delay)
    for error in errors:
        print("ERROR", error)
    print("reference check", "FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
