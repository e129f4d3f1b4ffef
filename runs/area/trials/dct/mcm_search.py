#!/usr/bin/env python3
"""Fewest shift-and-add operations for the DCT's constant products"""
import sys
import time


def odd(value):
    while value and value % 2 == 0:
        value //= 2
    return value


def successors(have, limit):
    found = set()
    for a in have:
        for b in have:
            for shift in range(0, 13):
                for value in (a + (b << shift), abs(a - (b << shift)), abs((a << shift) - b)):
                    value = odd(value)
                    if 1 < value < limit and value not in have:
                        found.add(value)
    return found


def grow(have, targets, budget, limit):
    # Take every target that one operation reaches, which never costs an optimum
    have = set(have)
    while True:
        reach = successors(have, limit) & (targets - have)
        if not reach:
            break
        if budget == 0:
            return None
        have.add(min(reach))
        budget -= 1
    missing = targets - have
    if not missing:
        return have

    # Each missing target then needs an intermediate value first
    if budget <= len(missing):
        return None
    for value in sorted(successors(have, limit)):
        result = grow(have | {value}, targets, budget - 1, limit)
        if result:
            return result
    return None


# Search each operand's constants by iterative deepening, up to the given number of operations
sets = {"even": [1448, 1892, 784], "odd": [2009, 1703, 1138, 400]}
most = int(sys.argv[1]) if len(sys.argv) > 1 else 7
for name in sys.argv[2:] or sets:
    targets = {odd(t) for t in sets[name]}
    limit = 4 * max(targets)
    start = time.time()
    for budget in range(len(targets), most + 1):
        result = grow({1}, targets, budget, limit)
        print(f"{name}: {budget} operations {'found ' + str(sorted(result - {1})) if result else 'not enough'}"
              f" ({time.time() - start:.0f} s)", flush=True)
        if result:
            break
