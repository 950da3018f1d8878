#!/usr/bin/env python3
"""Every state that the accumulator's update queue can reach under the scheduler's bursts.

The scheduler hands a bank one update in each cycle of its pattern: a coarse slot of 16 steps
gives one at step 15, a zoomed slot of 34 steps one at each odd step below 32 and one at step 30.
A burst is a slot for each pass, and the next burst starts in any cycle from the one after the
last step on, of either kind and for either set. The queue issues its head when the write stage
holds no write to the same set, and an issued update writes three cycles later. The search
starts from the empty queue and takes, from every state it reaches, one idle cycle or one whole
burst, until no new state appears.
"""

import argparse
import sys
from collections import deque

COARSE_STEPS = 16
ZOOM_STEPS = 34


def burst(zoom, passes):
    pattern = []
    for _ in range(passes):
        for step in range(ZOOM_STEPS if zoom else COARSE_STEPS):
            if zoom:
                pattern.append(step % 2 == 1 and step < 32 or step == 30)
            else:
                pattern.append(step == COARSE_STEPS - 1)
    return pattern


# A state holds the queued updates and the capture, merge and write stages, each as (set, cycles
# since upd_valid), oldest first.
def cycle(state, arrival, depth, worst):
    queue, capture, merge, write = state
    head = queue[0] if queue else None
    issue = head is not None and not (write is not None and write[0] == head[0])
    if write is not None:
        worst["wait"] = max(worst["wait"], write[1])

    def older(update):
        return None if update is None else (update[0], update[1] + 1)

    waiting = [older(update) for update in (queue[1:] if issue else queue)]
    if arrival is not None:
        if len(waiting) == depth:
            worst["overflows"] += 1
            return None
        waiting.append((arrival, 1))
    worst["entries"] = max(worst["entries"], len(waiting))
    return (tuple(waiting), older(head) if issue else None, older(capture), older(merge))


def explore(passes, depth):
    patterns = [burst(zoom, passes) for zoom in (False, True)]
    empty = ((), None, None, None)
    seen = {empty}
    pending = deque([empty])
    worst = {"wait": 0, "overflows": 0, "entries": 0}
    while pending:
        state = pending.popleft()
        following = [cycle(state, None, depth, worst)]
        for pattern in patterns:
            for bank_set in (0, 1):
                current = state
                for update in pattern:
                    current = cycle(current, bank_set if update else None, depth, worst)
                    if current is None:
                        break
                following.append(current)
        for successor in following:
            if successor is not None and successor not in seen:
                seen.add(successor)
                pending.append(successor)
    return len(seen), worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--depth", type=int, required=True, help="entries of the queue")
    parser.add_argument("--wait", type=int, required=True,
                        help="cycles from upd_valid to the write that the scheduler allows")
    args = parser.parse_args()

    failed = False
    # Six passes at six lanes, five at eight.
    for lanes, passes in ((6, 6), (8, 5)):
        states, worst = explore(passes, args.depth)
        ok = worst["overflows"] == 0 and worst["wait"] <= args.wait
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} lanes {lanes}: {states} states, {worst['overflows']} overflows, "
              f"at most {worst['entries']} of {args.depth} entries, longest wait {worst['wait']} of {args.wait} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
