#!/usr/bin/env python3
"""Cycle model of a slice's refill, prefetch FIFOs and encoder against every grant pattern.

Cycles count from a grant's read-modify-write (RMW), two cycles after the grant pins. A pick in cycle p
drives its bank address in p+1, the bank data is registered in p+2 and stored in p+3, where the lane
read of an RMW in p+2 takes it through the bypass, so the word counts in the encoder's FIFO level from
the RMW of p+2. The refill sees the grants of the RMW in its own cycle, the pops of the previous RMW
through a register and, in the mended design, the pop that the RMW's grants finish. The search covers
every pattern of up to two grants a cycle (a superset of the PHY's 25 blocks in 17 cycles), packet
lengths and ends, commits and pick ties, and looks for a started packet that finds its FIFO empty.
The descriptor lookup (current and next cell of each client, one lookup a cycle) is searched as well,
with the lookups of packets in progress served first and a start that needs the cell after the next
pick to be known.
Exit status 1 when the mended refill runs a packet dry, or when the previous refill or a weaker
variant does not, since the search would then show nothing.
"""

import argparse
import sys
import time
from collections import deque
from itertools import product

IDLE = 0
PACKET = 1

# Word kinds: halves of the packet in the word and grants that follow its last half
#   N: not the packet's last word
#   (halves, tail): last word, with tail 0 for T_k, 1 for D + T_0 or E + T_0, 2 for D + E + T_0
NOT_LAST = 0


def kinds(tails):
    table = [None]
    for halves in (1, 2):
        for tail in range(tails + 1):
            table.append((halves, tail))
    return table


class Design:
    def __init__(self, name, order, depth, start, early_room, round_robin, lookup=None, gate=False):
        self.name = name
        self.order = order
        self.depth = depth
        self.start = start
        self.early_room = early_room
        self.round_robin = round_robin
        self.lookup = lookup
        self.gate = gate


# Client state, packed as a tuple:
#   (enc, half, fifo, flight, popped, source)
#   enc     0 idle, 1 in packet, 2 + k tail grants still to come
#   half    the head word's first half is sent
#   fifo    kinds of the words the encoder counts, head first
#   flight  kind of the word picked in the previous cycle (counted at the end of this one), or -1
#   popped  words popped in the previous RMW, the refill's returned room
#   source  the client has a committed word not yet picked


def grant(design, table, state, count_lanes):
    """Apply count_lanes grants (1 or 2) to one client. Returns (state, pops, dry)."""
    enc, half, fifo, flight, popped, source = state
    fifo = list(fifo)
    pops = 0
    for _ in range(count_lanes):
        if enc == IDLE:
            whole = any(table[k] is not None for k in fifo)
            if len(fifo) >= design.start or whole:
                enc = PACKET
        elif enc == PACKET:
            if not fifo:
                return None, pops, True
            head = table[fifo[0]]
            last_half = head is not None and (half or head[0] == 1)
            if not last_half:
                if half:
                    fifo.pop(0)
                    pops += 1
                half ^= 1
            else:
                fifo.pop(0)
                pops += 1
                half = 0
                enc = IDLE if head[1] == 0 else 1 + head[1]
        else:
            enc = IDLE if enc == 2 else enc - 1
    return (enc, half, tuple(fifo), flight, popped, source), pops, False


def pick_set(design, states, named, estimate, pointer):
    """Clients that the pick may choose, before the tie-break."""
    room = []
    eligible = []
    for c, (enc, half, fifo, flight, popped, source) in enumerate(states):
        # space register plus the returned pops equals the depth less the counted and in-flight words
        r = design.depth - len(fifo) - (flight >= 0)
        if design.early_room:
            r += estimate[c]
        room.append(r)
        eligible.append(source and r > 0)
    clients = range(len(states))
    if design.order == "needy":
        # in a packet whose last word the refill has not picked yet
        urgent = [c for c in clients if eligible[c] and states[c][0] == PACKET
                  and not any(k != NOT_LAST for k in states[c][2] + (states[c][3],) if k >= 0)]
    else:
        urgent = [c for c in clients if eligible[c] and states[c][0] != IDLE]
    if design.order == "named":
        served = [c for c in clients if eligible[c] and named[c]]
        if served:
            best = max(room[c] for c in served)
            return [c for c in served if room[c] == best]
        return urgent or [c for c in clients if eligible[c]]
    if urgent:
        best = max(room[c] for c in urgent)
        return [c for c in urgent if room[c] == best]
    return [c for c in clients if eligible[c]]


def arbiter(request, mask, count):
    masked = [c for c in request if mask >> c & 1]
    pool = masked or request
    winner = min(pool)
    above = sum(1 << c for c in range(winner + 1, count))
    return winner, above


def successors(design, table, node, clients, lanes_pairs):
    states, mask = node
    out = []
    for pair in lanes_pairs:
        lanes = [0] * clients
        for c in pair:
            lanes[c] += 1
        after = []
        pops = []
        dry = False
        estimate = []
        for c in range(clients):
            enc, half = states[c][0], states[c][1]
            # Room seen ahead of the pop: a packet's half word ends with every second grant
            estimate.append(1 if enc == PACKET and (lanes[c] == 2 or (lanes[c] == 1 and half)) else 0)
            if lanes[c]:
                s, p, d = grant(design, table, states[c], lanes[c])
                if d:
                    dry = True
                    break
                after.append(s)
                pops.append(p)
            else:
                after.append(states[c])
                pops.append(0)
        if dry:
            out.append((None, pair))
            continue
        named = [lanes[c] > 0 for c in range(clients)]
        request = pick_set(design, states, named, estimate, mask)
        if request and design.round_robin:
            winner, next_mask = arbiter(request, mask, clients)
            choices = [winner]
        else:
            choices = request or [None]
            next_mask = mask
        for chosen in choices:
            words = [NOT_LAST] + list(range(1, len(table))) if chosen is not None else [None]
            for word in words:
                ends = (True, False) if word not in (None, NOT_LAST) else (True,)
                for keep_source in ends:
                    base = []
                    for c in range(clients):
                        enc, half, fifo, flight, popped, source = after[c]
                        if flight >= 0:
                            fifo = fifo + (flight,)
                        if len(fifo) > design.depth:
                            raise RuntimeError(f"{design.name}: FIFO of client {c} over {design.depth} words")
                        new_flight = -1
                        new_source = source
                        if c == chosen:
                            new_flight = word
                            new_source = 1 if keep_source else 0
                        base.append((enc, half, fifo, new_flight, pops[c], new_source))
                    # A commit can make one client without a committed word eligible from the next cycle
                    waiting = [c for c in range(clients) if not base[c][5]]
                    for commit in [None] + waiting:
                        nxt = list(base)
                        if commit is not None:
                            nxt[commit] = nxt[commit][:5] + (1,)
                        out.append(((tuple(nxt), next_mask), pair))
    return out


def canonical(node, symmetric):
    states, mask = node
    if symmetric:
        return (tuple(sorted(states)), 0)
    return node


def explore(design, clients, tails, limit):
    table = kinds(tails)
    empty = (IDLE, 0, (), -1, 0, 0)
    start = (tuple([empty] * clients), 0)
    symmetric = not design.round_robin
    pairs = [()] + [(a,) for a in range(clients)]
    pairs += [(a, b) for a in range(clients) for b in range(a, clients)]
    seen = {canonical(start, symmetric): None}
    frontier = deque([canonical(start, symmetric)])
    while frontier:
        node = frontier.popleft()
        for successor, pair in successors(design, table, node, clients, pairs):
            if successor is None:
                trace = [(pair, node)]
                back = seen[node]
                while back is not None:
                    previous, previous_pair = back
                    trace.append((previous_pair, previous))
                    back = seen[previous]
                return False, len(seen), list(reversed(trace))
            key = canonical(successor, symmetric)
            if key not in seen:
                seen[key] = (node, pair)
                frontier.append(key)
                if len(seen) > limit:
                    raise RuntimeError(f"{design.name}: more than {limit} states")
    return True, len(seen), None


NO_LOOKUP = (0, 0, 0, 0, 0)


def entry_lookups(design, fifo, flight):
    """Descriptor states that a starting client can hold: (word, current, next, pending, final)."""
    if design.lookup is None or any(fifo) or flight > 0:
        return [NO_LOOKUP]
    word = (len(fifo) + (flight >= 0)) % 4
    # With the gate the start needs the current cell, and when the next pick is that cell's last word also the
    # next cell or a current cell that ends the packet. Three or four words are picked at the start, so the
    # next pick is word 3 of the first cell or word 0 of the second.
    held = [(word, 1, 1, 0, 0), (word, 1, 1, 0, 1), (word, 1, 0, 0, 1), (word, 1, 0, 1, 1)]
    if design.gate and word == 0:
        return held + [(0, 1, 0, 0, 0), (0, 1, 0, 1, 0)]
    if design.gate:
        return held
    states = held + [(word, 1, 0, 0, 0), (word, 1, 0, 1, 0)]
    if word == 0:
        states += [(0, 0, 0, 0, 0), (0, 0, 0, 1, 0)]
    return states


def pick_words(lookup):
    """Word kinds that a pick can read: a cell that does not end the packet holds no last word."""
    position, current, following, pending, final = lookup
    if not final:
        return (NOT_LAST,)
    return (1, 2) if position == 3 else (NOT_LAST, 1, 2)


def settle(lookup, word, granted):
    """Descriptor state after a cycle with a pick of kind word (or None) and a lookup grant."""
    position, current, following, pending, final = lookup
    if word is not None and word != NOT_LAST:
        return [NO_LOOKUP]
    if word is not None and position == 3:
        # The descriptor that now becomes current says whether its cell ends the packet
        current = int(following or pending)
        return [(0, current, 0, int(granted), end) for end in ((0, 1) if current else (0,))]
    if word is not None:
        position += 1
    if pending and not current:
        return [(position, 1, following, int(granted), end) for end in (0, 1)]
    if pending:
        following = 1
    return [(position, current, following, int(granted), final)]


def explore_packets(design, clients, limit):
    """Search over the packets in progress only, for an order that serves them ahead of every other client.

    Under that order a client takes a pick from a packet in progress only when that packet's FIFO is
    full, so the other clients only matter while they are in a packet themselves. A client enters with
    the words that the start rule lets it start with, its packet's end is picked when the search
    chooses, and it leaves when its last half is sent. Each entry is (half, fifo, flight, lookup) with
    words 0 (not last), 1 (last, one half) or 2 (last, two halves).

    With design.lookup set, lookup holds the word of the next pick in its cell and the current, next and
    pending flags of the descriptor lookup, and a pick also needs the current cell. A packet still being
    read asks for a lookup whenever its current or next cell is missing (a request for a cell past its
    end only takes a lookup cycle from the others). The lookups of packets in progress go first, so the
    other clients never delay them, and the search tries every order among them, which covers the
    round robin. A starting client may hold any descriptor state that its picked words allow.
    """
    if design.lookup not in (None, "packets"):
        raise ValueError(f"{design.name}: the packet search needs packet lookups first")
    entries = []
    for count in range(design.start, design.depth + 1):
        for flight in ([-1] if count == design.depth else [-1, 0, 1, 2]):
            entries.append((0, (0,) * count, flight))
    seen = {(): None}
    frontier = deque([()])
    while frontier:
        node = frontier.popleft()
        active = len(node)
        options = [None] + list(range(active)) + ["new", "other"]
        pairs = []
        for i, a in enumerate(options):
            for b in options[i:]:
                if a == "other" and b != "other":
                    continue
                if "other" in (a, b) and "new" not in (a, b):
                    continue
                pairs.append((a, b))
        for a, b in pairs:
            lanes = [0] * active
            starts = []
            if a == "new" and b == "new":
                starts = [1]
            elif a == "new" and b == "other":
                starts = [0, 0]
            elif "new" in (a, b):
                starts = [0]
            for lane in (a, b):
                if isinstance(lane, int):
                    lanes[lane] += 1
            after = []
            dry = False
            estimate = []
            for c, (half, fifo, flight, lookup) in enumerate(node):
                estimate.append(1 if lanes[c] == 2 or (lanes[c] == 1 and half) else 0)
                fifo = list(fifo)
                done = False
                for _ in range(lanes[c]):
                    if done:
                        break
                    if not fifo:
                        dry = True
                        break
                    head = fifo[0]
                    if head == 1 or (head == 2 and half):
                        fifo.pop(0)
                        done = True
                    elif half:
                        fifo.pop(0)
                        half = 0
                    else:
                        half = 1
                if dry:
                    break
                after.append(None if done else (half, tuple(fifo), flight, lookup))
            if dry:
                trace = [((a, b), node)]
                back = seen[node]
                while back is not None:
                    trace.append((back[1], back[0]))
                    back = seen[back[0]]
                return False, len(seen), list(reversed(trace))

            # A client whose packet ends on lane 0 may start its next one on lane 1
            if sum(entry is not None for entry in after) + len(starts) > clients:
                continue

            # Pick among the packets still being read, the most room first
            request = []
            asking = []
            room = []
            for c, (half, fifo, flight, lookup) in enumerate(node):
                needy = not any(fifo) and flight <= 0
                r = design.depth - len(fifo) - (flight >= 0) + (estimate[c] if design.early_room else 0)
                room.append(r)
                _, current, following, pending, _ = lookup
                if needy and r > 0 and (current or design.lookup is None):
                    request.append(c)
                if design.lookup and needy and not (current and following) and not pending:
                    asking.append(c)
            if request:
                best = max(room[c] for c in request)
                choices = [c for c in request if room[c] == best]
            else:
                choices = [None]

            # New packets and the words that land at the end of the cycle
            for chosen in choices:
                if chosen is None:
                    words = (None,)
                elif design.lookup:
                    words = pick_words(node[chosen][3])
                else:
                    words = (0, 1, 2)
                for word, served in product(words, asking or [None]):
                    staying = []
                    for c, entry in enumerate(after):
                        if entry is None:
                            continue
                        half, fifo, flight, lookup = entry
                        if flight >= 0:
                            fifo = fifo + (flight,)
                        if len(fifo) > design.depth:
                            raise RuntimeError(f"{design.name}: FIFO over {design.depth} words")
                        flight = word if c == chosen else -1
                        if design.lookup:
                            lookups = settle(lookup, word if c == chosen else None, c == served)
                        else:
                            lookups = [lookup]
                        staying.append([(half, fifo, flight, state) for state in lookups])
                    for kept in product(*staying):
                        kept = list(kept)
                        for combo in combinations(entries, starts):
                            # A client that starts is not yet in a packet, so it takes only a pick that no
                            # packet in progress can use
                            gifts = [None]
                            if chosen is None:
                                gifts += [(j, k) for j, entry in enumerate(combo) for k in (0, 1, 2)
                                          if len(entry[1]) + (entry[2] >= 0) < design.depth]
                            for gift in gifts:
                                joined = []
                                for j, (entry, grants) in enumerate(zip(combo, starts)):
                                    half, fifo, flight = entry
                                    if grants:
                                        half = 1
                                    if flight >= 0:
                                        fifo = fifo + (flight,)
                                    flight = gift[1] if gift and gift[0] == j else -1
                                    joined.append([(half, fifo, flight, lookup)
                                                   for lookup in entry_lookups(design, fifo, flight)])
                                for picked in product(*joined):
                                    key = tuple(sorted(kept + list(picked)))
                                    if key not in seen:
                                        seen[key] = (node, (a, b))
                                        frontier.append(key)
                                        if len(seen) > limit:
                                            raise RuntimeError(f"{design.name}: more than {limit} states")
    return True, len(seen), None


def explore_lookup(design, clients, limit, lanes_choices=(0, 1, 2)):
    """Search the descriptor lookup with every client state in full, the round robins exact.

    Client 0 (A) holds a packet of endless cells and takes lanes_choices grants a cycle. The
    other clients are never granted: each cycle one of them may get a commit of one cell or of more,
    each of their picks may end its cell (a packet end), and they take the picks and lookups that the
    refill's and the lookup's order give them. Each client is (state, half, count, flight, word, cells,
    current, next, pending), with cells 2 standing for two or more and count the words that the
    encoder counts.
    """
    empty = (IDLE, 0, 0, -1, 0, 0, 0, 0, 0)
    start = ((IDLE, 0, 0, -1, 0, 2, 0, 0, 0),) + (empty,) * (clients - 1)
    commits = [None] + [(c, cells) for c in range(1, clients) for cells in (1, 2)]
    root = (start, 0, 0)
    seen = {root: None}
    frontier = deque([root])
    while frontier:
        node = frontier.popleft()
        states, pick_mask, lookup_mask = node
        for lanes in lanes_choices:
            enc, half, count, flight, position, cells, current, following, pending = states[0]
            packet = enc == PACKET
            estimate = 1 if packet and (lanes == 2 or (lanes == 1 and half)) else 0
            dry = False
            for _ in range(lanes):
                if enc == IDLE:
                    if count >= design.start and (not design.gate or (current and following)):
                        enc = PACKET
                elif not count:
                    dry = True
                elif half:
                    count -= 1
                    half = 0
                else:
                    half = 1
            if dry:
                trace = [(lanes, node)]
                back = seen[node]
                while back is not None:
                    trace.append((back[1], back[0]))
                    back = seen[back[0]]
                return False, len(seen), list(reversed(trace))
            granted = (enc, half, count) + states[0][3:]

            # Pick: A first while in its packet, else round robin over the eligible clients
            eligible = []
            for c, (_, _, held, flying, _, left, valid, _, _) in enumerate(states):
                room = design.depth - held - (flying >= 0) + (estimate if c == 0 else 0)
                if left and valid and room > 0:
                    eligible.append(c)
            request = [0] if packet and 0 in eligible else eligible
            pick, next_pick_mask = arbiter(request, pick_mask, clients) if request else (None, pick_mask)

            # Lookup: round robin over the requests, or A first while in its packet
            asking = [c for c, (_, _, _, _, _, left, valid, ahead, waiting) in enumerate(states)
                      if not waiting and ((not valid and left) or (valid and not ahead and left > 1))]
            if design.lookup == "packets" and packet and 0 in asking:
                asking = [0]
            served, next_lookup_mask = arbiter(asking, lookup_mask, clients) if asking else (None, lookup_mask)

            options = []
            for c in range(clients):
                enc, half, count, flight, position, cells, current, following, pending = \
                    granted if c == 0 else states[c]
                if flight >= 0:
                    count += 1
                picked = c == pick
                ends = [position == 3]
                if picked and c and position < 3:
                    ends = [False, True]
                choices = []
                for advance in (ends if picked else [False]):
                    if advance:
                        remaining = [2] if c == 0 else ([1, 2] if cells == 2 else [cells - 1])
                        for left in remaining:
                            choices.append((enc, half, count, 0, 0, left, int(following or pending), 0,
                                            int(c == served)))
                    else:
                        word = position + 1 if picked else position
                        valid, ahead = current, following
                        if pending:
                            valid, ahead = 1, current
                        choices.append((enc, half, count, 0 if picked else -1, word, cells, valid, ahead,
                                        int(c == served)))
                options.append(choices)
            for combination in product(*options):
                for commit in commits:
                    after = list(combination)
                    if commit is not None:
                        c, cells = commit
                        after[c] = after[c][:5] + (min(2, after[c][5] + cells),) + after[c][6:]
                    key = (tuple(after), next_pick_mask, next_lookup_mask)
                    if key not in seen:
                        seen[key] = (node, lanes)
                        frontier.append(key)
                        if len(seen) > limit:
                            raise RuntimeError(f"{design.name}: more than {limit} states")
    return True, len(seen), None


def combinations(entries, starts):
    if not starts:
        return [()]
    if len(starts) == 1:
        return [(e,) for e in entries]
    return [(e, f) for i, e in enumerate(entries) for f in entries[i:]]


def show(trace, table):
    names = {IDLE: "idle", PACKET: "packet"}
    for cycle, (pair, (states, mask)) in enumerate(trace):
        lanes = " ".join("ABCDEF"[c] for c in pair) or "-"
        text = []
        for c, (enc, half, fifo, flight, popped, source) in enumerate(states):
            kind = names.get(enc, f"tail{enc - 1}")
            text.append(f"{'ABCDEF'[c]}:{kind} half {half} count {len(fifo)} flight {int(flight >= 0)}")
        print(f"  RMW {cycle:3d} grants {lanes:4s} | " + ", ".join(text))


def report(design, method, clients, tails, limit, want_safe, show_trace):
    began = time.time()
    if method == "packets":
        safe, states, trace = explore_packets(design, clients, limit)
    elif method == "lookup":
        safe, states, trace = explore_lookup(design, clients, limit)
    else:
        safe, states, trace = explore(design, clients, tails, limit)
    verdict = "no packet runs dry" if safe else f"a packet runs dry in RMW cycle {len(trace) - 1}"
    print(f"{design.name:34s} {clients} clients, {states:9d} states: {verdict} ({time.time() - began:.0f} s)")
    if trace and (show_trace or want_safe):
        if method in ("packets", "lookup"):
            for cycle, (pair, node) in enumerate(trace):
                print(f"  RMW {cycle:3d} grants {pair} | {node}")
        else:
            show(trace, kinds(tails))
    if safe != want_safe:
        print(f"  expected {'no packet' if want_safe else 'a packet'} to run dry")
    return safe == want_safe


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clients", type=int, default=6)
    parser.add_argument("--previous-clients", type=int, default=2)
    parser.add_argument("--lookup-clients", type=int, default=3,
                        help="clients of the packet search with the descriptor lookup")
    parser.add_argument("--tails", type=int, default=2, help="most grants after a packet's last half")
    parser.add_argument("--limit", type=int, default=20_000_000)
    parser.add_argument("--cross-check", action="store_true",
                        help="also search the mended design with every client state in full")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()

    previous = Design("previous (named first, start 2)", order="named", depth=4, start=2, early_room=False,
                      round_robin=True)
    mended = Design("mended (packets first, start 3)", order="needy", depth=4, start=3, early_room=True,
                    round_robin=False)
    start_two = Design("mended order, start 2", order="needy", depth=4, start=2, early_room=True,
                       round_robin=False)
    late_room = Design("mended order, room a cycle late", order="needy", depth=4, start=4, early_room=False,
                       round_robin=False)

    good = report(previous, "full", args.previous_clients, 0, args.limit, False, args.trace)
    good &= report(start_two, "packets", args.clients, 0, args.limit, False, args.trace)
    good &= report(late_room, "packets", args.clients, 0, args.limit, False, args.trace)
    good &= report(mended, "packets", args.clients, 0, args.limit, True, args.trace)

    # Descriptor lookup: lookups of packets in progress first, and a start that needs the next cell
    looked_up = Design("lookup, packets first, start gated", order="needy", depth=4, start=3, early_room=True,
                       round_robin=False, lookup="packets", gate=True)
    ungated = Design("lookup, packets first, start ungated", order="needy", depth=4, start=3, early_room=True,
                     round_robin=False, lookup="packets", gate=False)
    good &= report(ungated, "packets", args.lookup_clients, 0, args.limit, False, args.trace)
    good &= report(looked_up, "packets", args.lookup_clients, 0, args.limit, True, args.trace)
    if args.cross_check:
        good &= report(mended, "full", args.previous_clients, args.tails, args.limit, True, args.trace)
        good &= report(looked_up, "lookup", 3, 0, args.limit, True, args.trace)
    print("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
