#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_plan.py              Top scan chain order by location
# ----------------------------------------------------------------------
"""Order the top's scan flops into the head and tail shares of each chain.

Reads the placed scan flops (name, x, y, clock), each chain's lane input
and output pins and the lanes' boxes, and writes one line a flop: chain,
share (head or tail) and name, in chain order. Tails are the registers near
each lane's output pins. Heads are cut from one path through the rest of
the top, and each then ends on a register near its lane's input pin, so
that the long hops fall at the top's pins.
"""

import argparse
import re
import sys

CHAINS_PER_LANE = 15
SOUTH_REACH     = 30.0      # registers this far above the lanes' south edge may take a lane's output
ISOLATED        = 120       # a group of fewer flops cut off from the rest is a tail of its own
SPREAD          = 0.008     # a head may differ from its share by this much of a chain
MIN_TAIL        = 3         # fewest flops of a tail near the lane's pins
HEAD_TAIL       = 20        # a tail taken from its chain's own share of the path
CLOCK_CHANGE    = 20.0      # um that a change of clock weighs in a tail's order
CHANNEL_DEPTHS  = (40.0, 60.0, 80.0, 100.0, 120.0, 160.0)   # channel registers this far below the north band are swept with it
LANDING_ROUNDS  = 20        # recuts allowed while the approaches settle
APPROACH_REACH  = 0.8       # of the hop limit, for the hops of a head's approach to its lane
SYNCHRONIZER    = re.compile(r"_sync\.stage")


def read_flops(path):
    flops = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        name, x, y, clock = line.split()
        flops.append((name, float(x), float(y), clock))
    return flops


def read_lane_chains(path):
    """Cell count of each of the lane's own chains, from its chain report."""
    lengths = []
    for line in open(path):
        if line.startswith("chain"):
            words = line.split()
            lengths.append(int(words[words.index("cells") + 1]))
    return lengths


def read_pins(path, chains):
    pins = {}
    for line in open(path):
        chain, x, y = line.split()
        pins[int(chain)] = (float(x), float(y))
    if sorted(pins) != list(range(chains)):
        sys.exit(f"scan_plan.py: {path} does not give one pin for each of {chains} chains")
    return pins


def hop(a, b):
    return abs(a[1] - b[1]) + abs(a[2] - b[2])


def sweep(flops, across, step, reverse_order=False):
    """Strips of width step taken along the axis 'across', each run from
    the end nearer to where the last one stopped."""
    index = 0 if across == "x" else 1
    other = 2 - index
    strips = {}
    for flop in flops:
        strips.setdefault(int(flop[index + 1] // step), []).append(flop)
    order = []
    for key in sorted(strips, reverse=reverse_order):
        strip = sorted(strips[key], key=lambda flop: flop[other])
        if order and hop(order[-1], strip[-1]) < hop(order[-1], strip[0]):
            strip.reverse()
        order += strip
    return order


def pieces(flops, lanes, channel_top):
    """The top's regions, each swept on its own, in the order of the path."""
    lane_bottom = min(lane[1] for lane in lanes)
    lane_top = max(lane[3] for lane in lanes)
    west_edge = min(lane[0] for lane in lanes)
    east_edge = max(lane[2] for lane in lanes)
    south, west, north, east = [], [], [], []
    channels = [[] for _ in lanes[1:]]
    for flop in flops:
        x, y = flop[1], flop[2]
        if y < lane_bottom:
            south.append(flop)
        elif x < west_edge:
            (north if y >= lane_top else west).append(flop)
        elif y >= lane_top - channel_top:
            north.append(flop)
        elif x >= east_edge:
            east.append(flop)
        else:
            for number, (left, right) in enumerate(zip(lanes, lanes[1:])):
                if left[2] <= x < right[0]:
                    channels[number].append(flop)
                    break
            else:
                south.append(flop)

    # The core clock's registers outnumber the rest. Grouped a clock at a
    # time, the south band ends and the west column starts on the fabric
    # clock, so that the path changes clock as seldom as it can.
    def by_clock(group, last="clk_core"):
        clocks = sorted({flop[3] for flop in group}, key=lambda clock: (clock == last, clock))
        return [[flop for flop in group if flop[3] == clock] for clock in clocks]

    path = []
    # south band from east to west, a clock at a time
    for group in by_clock(south, last="clk_fabric"):
        path.append(sweep(group, "x", 8.0, reverse_order=True))
    # west column from south to north
    for group in by_clock(west):
        path.append(sweep(group, "y", 3.0))
    # north band from west to east, in columns
    for group in by_clock(north):
        path.append(sweep(group, "x", 3.0))
    for group in by_clock(east):
        path.append(sweep(group, "y", 3.0, reverse_order=True))
    for channel in reversed(channels):
        for group in by_clock(channel):
            path.append(sweep(group, "y", 3.0, reverse_order=True))
    return [piece for piece in path if piece]


def nearest_first(group, start, clock=None):
    """Nearest neighbour order from start. A change of clock counts as
    CLOCK_CHANGE um more, so that the order keeps to one clock where the
    distances allow it."""
    ordered, here, left = [], start, list(group)
    while left:
        nearest = min(left, key=lambda flop: abs(flop[1] - here[0]) + abs(flop[2] - here[1])
                      + (CLOCK_CHANGE if clock and flop[3] != clock else 0.0))
        left.remove(nearest)
        ordered.append(nearest)
        here, clock = (nearest[1], nearest[2]), nearest[3]
    return ordered


def run_order(run, start):
    """A pool run in nearest neighbour order, or swept along x from the end
    nearer to start where that keeps the longest hop shorter. Nearest
    neighbour can leave the far end of a sparse run to the last hop (80 um
    once, where the sweep's longest was 51 um)."""
    def longest(order):
        here = ("pin", start[0], start[1], None)
        return max(hop(a, b) for a, b in zip([here] + order, order))

    greedy = nearest_first(run, start, "clk_core")
    swept = sorted(run, key=lambda flop: flop[1])
    if abs(swept[-1][1] - start[0]) + abs(swept[-1][2] - start[1]) < \
       abs(swept[0][1] - start[0]) + abs(swept[0][2] - start[1]):
        swept.reverse()
    return swept if longest(swept) < longest(greedy) else greedy


def lane_centres(pins, lanes):
    centres = {}
    for lane in range(len(lanes)):
        chains = [chain for chain in pins if chain // CHAINS_PER_LANE == lane]
        centres[lane] = (sum(pins[chain][0] for chain in chains) / len(chains),
                         sum(pins[chain][1] for chain in chains) / len(chains))
    return centres


def pools_near_pins(flops, lanes, centres, radius):
    """Flops along the lanes' south edges within reach of their chain outputs.

    A lane's chain outputs leave from a lockup latch that opens on the
    falling edge, so the register that takes the chain back must stand near
    the lane's pins. Each flop within reach goes to the nearest lane.
    """
    lane_bottom = min(lane[1] for lane in lanes)
    west_edge = min(lane[0] for lane in lanes)
    east_edge = max(lane[2] for lane in lanes)
    pools = {lane: [] for lane in centres}
    for flop in flops:
        if flop[2] >= lane_bottom + SOUTH_REACH:
            continue
        # The west column's foot is swept with the column
        if not west_edge <= flop[1] <= east_edge:
            continue
        distance, lane = min((abs(flop[1] - x) + abs(flop[2] - y), lane) for lane, (x, y) in centres.items())
        if distance <= radius:
            pools[lane].append(flop)
    return pools


def cut_heads(length, breaks, need, spread):
    """Cut the path into one head a chain, each within spread cells of its
    need, with every long hop on a cut. Returns (first, last) pairs or None."""
    blocked = [0] * (length + 1)
    for position in breaks:
        blocked[position] = 1
    # breaks up to each position, so that a head's own are a difference
    prefix = [0] * (length + 1)
    for position in range(1, length + 1):
        prefix[position] = prefix[position - 1] + blocked[position]
    reach = {0: (0.0, None)}
    steps = []
    for chain, wanted in enumerate(need):
        last = chain == len(need) - 1
        following = {}
        for start, (cost, _) in reach.items():
            low = max(start + 1, int(wanted) - spread + start)
            high = min(length, int(wanted) + spread + 1 + start)
            for end in ([length] if last else range(low, high + 1)):
                if end <= start or end > length or abs(end - start - wanted) > spread + 1:
                    continue
                if prefix[end - 1] - prefix[start] > 0:
                    continue
                deviation = cost + abs(end - start - wanted)
                if end not in following or deviation < following[end][0]:
                    following[end] = (deviation, start)
        steps.append(following)
        reach = following
        if not reach:
            return None
    if length not in reach:
        return None
    cuts, position = [length], length
    for following in reversed(steps):
        position = following[position][1]
        cuts.append(position)
    cuts.reverse()
    return list(zip(cuts, cuts[1:]))


def cut_path(rest, lanes, pins, pools, centres, flops, lane_lengths, chains, max_hop, depth):
    """Heads along one path through the regions, or None for heads."""
    # One path through every other region, cut where a hop is over the limit
    path = []
    for piece in pieces(rest, lanes, depth):
        path += piece
    segments = [[path[0]]]
    for previous, flop in zip(path, path[1:]):
        if hop(previous, flop) > max_hop:
            segments.append([])
        segments[-1].append(flop)

    # A small group cut off from the rest becomes the whole tail of a chain
    # of the nearest lane; a wire of up to about 200 um from the lane's pins
    # still fits the half period.
    tails, main, breaks = {}, [], set()
    for segment in segments:
        if len(segment) >= ISOLATED:
            if main:
                breaks.add(len(main))
            main += segment
            continue
        cx = sum(flop[1] for flop in segment) / len(segment)
        cy = sum(flop[2] for flop in segment) / len(segment)
        for _, lane in sorted((abs(cx - x) + abs(cy - y), lane) for lane, (x, y) in centres.items()):
            free = [chain for chain in sorted(pins) if chain // CHAINS_PER_LANE == lane and chain not in tails]
            if free:
                # The group keeps the path's order, whose hops are all within
                # the limit; reordered by distance it once made a 74 um hop.
                start = pins[free[-1]]
                gap_first = abs(segment[0][1] - start[0]) + abs(segment[0][2] - start[1])
                gap_last = abs(segment[-1][1] - start[0]) + abs(segment[-1][2] - start[1])
                tails[free[-1]] = segment if gap_first <= gap_last else segment[::-1]
                break

    # Each lane's pool is cut along x into one run for each other chain, of
    # at least MIN_TAIL flops. A chain left without a run takes its tail from
    # the end of its own head.
    for lane, pool in pools.items():
        pool.sort(key=lambda flop: flop[1])
        free = [chain for chain in sorted(pins) if chain // CHAINS_PER_LANE == lane and chain not in tails]
        for chain in free[len(pool) // MIN_TAIL:]:
            tails[chain] = []
        free = free[:len(pool) // MIN_TAIL]
        for number, chain in enumerate(free):
            run = pool[number * len(pool) // len(free):(number + 1) * len(pool) // len(free)]
            tails[chain] = run_order(run, pins[chain]) if run else []

    lane_share = [lane_lengths[chain % CHAINS_PER_LANE] for chain in range(chains)]
    total = len(flops) + sum(lane_share)
    need = [total / chains - lane_share[chain] - len(tails[chain]) for chain in range(chains)]
    heads = cut_heads(len(main), breaks, need, max(1, int(SPREAD * total / chains)))
    return main, breaks, tails, heads, need


# ======================================================================
# Head landing
# ======================================================================
# A lane's input pin is met by a lockup latch that opens on the falling
# edge, so the wire from the head's last register to it has half a period
# before the latch borrows. Each head therefore ends on the free register
# nearest its lane's input pin, and runs to it from its own share of the
# path over a few registers taken on the way, each hop within the limit.

class Grid:
    """Flops bucketed by max_hop squares, for the neighbours within a hop."""

    def __init__(self, flops, size):
        self.size = size
        self.cells = {}
        for flop in flops:
            self.cells.setdefault(self.key(flop[1], flop[2]), []).append(flop)

    def key(self, x, y):
        return int(x // self.size), int(y // self.size)

    def near(self, flop):
        column, row = self.key(flop[1], flop[2])
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                yield from self.cells.get((column + dx, row + dy), ())


def land_heads(main, tails, need, inputs, max_hop, spread):
    """Heads that end near their lanes' input pins, as {chain: (head, tail)},
    or None where the shares can't be cut or an approach can't be found."""
    chains = len(need)
    position = {flop[0]: index for index, flop in enumerate(main)}
    taken = set()

    def to_pin(flop, chain):
        return abs(flop[1] - inputs[chain][0]) + abs(flop[2] - inputs[chain][1])

    # A register may leave the path only where the path closes the gap
    # over it within the limit. Core registers alone are taken, so that the
    # latch at the lane stays on the lane's clock, and no synchronizer stage.
    def free(flop):
        if flop[0] in taken or flop[3] != "clk_core" or SYNCHRONIZER.search(flop[0]):
            return False
        index = position[flop[0]]
        before, after = index - 1, index + 1
        while before >= 0 and main[before][0] in taken:
            before -= 1
        while after < len(main) and main[after][0] in taken:
            after += 1
        return before < 0 or after >= len(main) or hop(main[before], main[after]) <= max_hop

    # last registers, the free ones nearest each pin
    ends = {}
    for chain in range(chains):
        end = min((flop for flop in main if free(flop)), key=lambda flop: to_pin(flop, chain), default=None)
        if end is None:
            return None
        ends[chain] = end
        taken.add(end[0])

    grid = Grid(main, max_hop)

    # Registers from the end back towards the exit of the chain's share.
    # Their hops keep the margin that the path's own hops leave for
    # legalizing.
    reach = APPROACH_REACH * max_hop

    def approach(exit_flop, end):
        steps, here = [], end
        while hop(here, exit_flop) > reach:
            options = [flop for flop in grid.near(here) if hop(flop, here) <= reach and free(flop)]
            step = min(options, key=lambda flop: hop(flop, exit_flop), default=None)
            if step is None or hop(step, exit_flop) >= hop(here, exit_flop):
                return None
            steps.append(step)
            taken.add(step[0])
            here = step
        return steps[::-1]

    approaches = {chain: [] for chain in range(chains)}
    for _ in range(LANDING_ROUNDS):
        path = [flop for flop in main if flop[0] not in taken]
        breaks = {index for index in range(1, len(path)) if hop(path[index - 1], path[index]) > max_hop}
        wanted = [need[chain] - 1 - len(approaches[chain]) for chain in range(chains)]
        cuts = cut_heads(len(path), breaks, wanted, spread)
        if cuts is None:
            return None
        heads, settled = {}, True
        for chain, (first, last) in enumerate(cuts):
            share = path[first:last]
            # the share leaves from its end nearer the last register
            if hop(share[0], ends[chain]) < hop(share[-1], ends[chain]):
                share = share[::-1]
            steps = [share[-1]] + approaches[chain] + [ends[chain]]
            if any(hop(a, b) > reach for a, b in zip(steps, steps[1:])):
                taken.difference_update(flop[0] for flop in approaches[chain])
                found = approach(share[-1], ends[chain])
                if found is None:
                    return None
                approaches[chain] = found
                settled = False
            # A chain without a run near the lane's pins takes its tail
            # from the far end of its own share.
            if tails[chain]:
                heads[chain] = (share + approaches[chain] + [ends[chain]], tails[chain])
            else:
                heads[chain] = (share[HEAD_TAIL:] + approaches[chain] + [ends[chain]],
                                share[:HEAD_TAIL][::-1])
        if settled:
            return heads
    return None


def plan(flops, lanes, pins, inputs, lane_lengths, chains, max_hop, radius):
    centres = lane_centres(pins, lanes)
    pools = pools_near_pins(flops, lanes, centres, radius)
    pooled = {flop[0] for pool in pools.values() for flop in pool}
    rest = [flop for flop in flops if flop[0] not in pooled]

    # The dealer's registers in the channels end the path as a group of
    # their own, which must fill whole heads between two long hops. The
    # first depth of channel registers swept with the north band that lets
    # every head keep clear of long hops is taken.
    for depth in CHANNEL_DEPTHS:
        main, breaks, tails, heads, need = cut_path(rest, lanes, pins, pools, centres, flops,
                                                    lane_lengths, chains, max_hop, depth)
        if heads is not None:
            break
    missed = []
    if heads is None:
        # no cut keeps every head clear of long hops: even shares, and the
        # check reports the hops
        missed.append((None, "no cut of the path keeps every head clear of long hops"))
        edges = [round(sum(need[:chain]) * len(main) / sum(need)) for chain in range(chains + 1)]
        heads = list(zip(edges, edges[1:]))
    print(f"scan_plan: channel registers within {depth:.0f} um of the north band swept with it")

    landed = None
    if not missed:
        total = len(flops) + sum(lane_lengths[chain % CHAINS_PER_LANE] for chain in range(chains))
        landed = land_heads(main, tails, need, inputs, max_hop, max(1, int(SPREAD * total / chains)))
    if landed is None:
        missed.append((None, "heads end where the path is cut, not near the lanes' input pins"))
        landed = {}
        for chain, (first, last) in enumerate(heads):
            split = last - HEAD_TAIL if not tails[chain] else last
            landed[chain] = (main[first:split], main[split:last] + tails[chain])

    rows = []
    for chain in range(chains):
        head, tail = landed[chain]
        rows += [(chain, "head", flop) for flop in head]
        rows += [(chain, "tail", flop) for flop in tail]
    return rows, breaks, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flops", help="scan flops: name, x, y (um) and clock a line")
    parser.add_argument("lane_chains", help="chain report of the lane")
    parser.add_argument("output")
    parser.add_argument("--lanes", nargs="+", required=True, help="x0,y0,x1,y1 of each lane, west to east")
    parser.add_argument("--chains", type=int, default=60)
    parser.add_argument("--max-hop", type=float, default=60.0)
    parser.add_argument("--pins", required=True, help="each chain's lane output pin: chain, x, y (um)")
    parser.add_argument("--inputs", required=True, help="each chain's lane input pin: chain, x, y (um)")
    parser.add_argument("--radius", type=float, default=100.0)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    lanes = sorted(tuple(float(v) for v in lane.split(",")) for lane in args.lanes)
    lane_lengths = read_lane_chains(args.lane_chains)
    if len(lane_lengths) != CHAINS_PER_LANE:
        sys.exit(f"scan_plan.py: {args.lane_chains} holds {len(lane_lengths)} chains, not {CHAINS_PER_LANE}")
    pins, inputs = read_pins(args.pins, args.chains), read_pins(args.inputs, args.chains)

    rows, breaks, missed = plan(flops, lanes, pins, inputs, lane_lengths, args.chains, args.max_hop, args.radius)
    with open(args.output, "w") as handle:
        for chain, share, flop in rows:
            handle.write(f"{chain}\t{share}\t{flop[0]}\n")

    sizes = {}
    for chain, share, _ in rows:
        sizes[chain] = sizes.get(chain, 0) + 1
    totals = [sizes.get(chain, 0) + lane_lengths[chain % CHAINS_PER_LANE] for chain in range(args.chains)]
    tails = sum(1 for row in rows if row[1] == "tail")
    print(f"scan_plan: {len(flops)} top flops, {tails} in tails, {len(breaks)} long hops on the path, "
          f"chains of {min(totals)} to {max(totals)} cells")

    # Head ends against the lanes' input pins, and the longest hop between
    # two of the top's flops of one share
    shares, distances = {}, []
    for chain, share, flop in rows:
        shares.setdefault((chain, share), []).append(flop)
    for chain in range(args.chains):
        head = shares.get((chain, "head"), [])
        if head:
            distances.append(abs(head[-1][1] - inputs[chain][0]) + abs(head[-1][2] - inputs[chain][1]))
    longest = max((hop(a, b) for share in shares.values() for a, b in zip(share, share[1:])), default=0.0)
    print(f"scan_plan: heads end {min(distances):.1f} to {max(distances):.1f} um from their lanes' input pins, "
          f"longest hop {longest:.1f} um")
    for chain, reason in missed:
        print(f"scan_plan: chain {chain}: {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
