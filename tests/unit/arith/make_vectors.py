#!/usr/bin/env python3
"""Vector files for the arithmetic unit tests, computed with plain integers."""

import argparse
import os
import random

P = 2**31 - 2**27 + 1


def modmul_vectors(rng, count):
    corners = [0, 1, 2, P - 1, P - 2, (P - 1) // 2, (P + 1) // 2, 2**27, 2**27 - 1, 2**30, 2**30 + 1]
    corners += [1 << k for k in range(31) if (1 << k) < P]
    corners += [P - (1 << k) for k in range(28)]
    vectors = []
    for a in corners:
        for b in corners:
            for scale in (0, 1):
                vectors.append((a, b, scale))
    while len(vectors) < count:
        kind = rng.randrange(4)
        if kind == 0:
            a = rng.randrange(P)
            b = rng.randrange(P)
        elif kind == 1:
            a = P - 1 - rng.randrange(1 << 12)
            b = P - 1 - rng.randrange(1 << 12)
        elif kind == 2:
            a = rng.choice(corners)
            b = rng.randrange(P)
        else:
            a = rng.randrange(1 << rng.randrange(1, 32)) % P
            b = rng.randrange(1 << rng.randrange(1, 32)) % P
        vectors.append((a, b, rng.randrange(2)))
    return [(a, b, s, a * b * (11 if s else 1) % P) for a, b, s in vectors]


def ext_mul(a, b):
    c = [0] * 7
    for i in range(4):
        for j in range(4):
            c[i + j] += a[i] * b[j]
    return [(c[k] + 11 * (c[k + 4] if k + 4 < 7 else 0)) % P for k in range(4)]


def ext_inv(a):
    # a^(p^4 - 2), by square and multiply
    result = [1, 0, 0, 0]
    base = list(a)
    exponent = P**4 - 2
    while exponent:
        if exponent & 1:
            result = ext_mul(result, base)
        base = ext_mul(base, base)
        exponent >>= 1
    assert ext_mul(result, a) == [1, 0, 0, 0]
    return result


def random_element(rng, nonzero):
    kind = rng.randrange(8)
    if kind == 0:
        element = [1, 0, 0, 0]
    elif kind == 1:
        element = [P - 1, P - 1, P - 1, P - 1]
    elif kind == 2:
        element = [rng.randrange(P), 0, 0, 0]
    elif kind == 3:
        element = [0, 0, 0, rng.randrange(P)]
    elif kind == 4 and not nonzero:
        element = [0, 0, 0, 0]
    else:
        element = [rng.randrange(P) for _ in range(4)]
    if nonzero and element == [0, 0, 0, 0]:
        element = [1, 0, 0, 0]
    return element


def carry_vectors(rng, lanes, rounds):
    # Build the chunk sequence: null chunks and products of one or more chunks
    chunks = []
    while len(chunks) < lanes * rounds:
        if rng.randrange(4) == 0:
            chunks.append((1, 0, [1, 0, 0, 0], [1, 0, 0, 0]))
            continue
        length = rng.choice([1, 1, 2, 3, 4, 5, 7, 9])
        for index in range(length):
            first = int(index == 0)
            last = int(index == length - 1)
            chunks.append((first, last, random_element(rng, False), random_element(rng, True)))
    chunks = chunks[:lanes * rounds]
    # Close a product cut by the end of the sequence, so that every total is checked
    first, last, numerator, denominator = chunks[-1]
    chunks[-1] = (first, 1, numerator, denominator)

    # Compute every factor and total with plain integers
    records = []
    totals = []
    carry = [1, 0, 0, 0]
    for first, last, numerator, denominator in chunks:
        if first:
            carry = [1, 0, 0, 0]
        start = ext_mul(carry, ext_inv(denominator))
        records.append((first, last, numerator, denominator, start, carry))
        carry = ext_mul(start, numerator)
        if last:
            totals.append(carry)
    return records, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--modmul-count", type=int, default=40000)
    parser.add_argument("--rounds", type=int, default=10)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected value, to show that the tests fail")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Write the multiplier vectors
    vectors = modmul_vectors(rng, args.modmul_count)
    if args.corrupt:
        a, b, s, expected = vectors[len(vectors) // 2]
        vectors[len(vectors) // 2] = (a, b, s, (expected + 1) % P)
    path = os.path.join(args.out, "modmul.vec")
    with open(path, "w") as handle:
        for a, b, s, expected in vectors:
            handle.write(f"{a:08x} {b:08x} {s:x} {expected:08x}\n")
    print(f"vectors: {len(vectors)} multiplier vectors in {path}")

    # Write the scan unit vectors, one set per lane count
    for lanes in range(2, 6):
        records, totals = carry_vectors(rng, lanes, args.rounds)
        if args.corrupt and lanes == 3:
            first, last, numerator, denominator, start, carry = records[len(records) // 2]
            start = [start[0], start[1], (start[2] + 1) % P, start[3]]
            records[len(records) // 2] = (first, last, numerator, denominator, start, carry)
        path = os.path.join(args.out, f"carry_{lanes}_chunks.vec")
        with open(path, "w") as handle:
            for first, last, numerator, denominator, start, carry in records:
                words = [first, last] + numerator + denominator + start + carry
                handle.write(" ".join(f"{word:08x}" for word in words) + "\n")
        path = os.path.join(args.out, f"carry_{lanes}_totals.vec")
        with open(path, "w") as handle:
            for total in totals:
                handle.write(" ".join(f"{word:08x}" for word in total) + "\n")
        print(f"vectors: {len(records)} chunks and {len(totals)} product totals for {lanes} lanes")


if __name__ == "__main__":
    main()
