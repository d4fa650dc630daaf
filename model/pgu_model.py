#!/usr/bin/env python3
# Grand-product unit reference model

import sys

P = (1 << 31) - (1 << 27) + 1
NONRESIDUE = 11
MASK32 = (1 << 32) - 1

TUPLE = 0
WRITE_BETA = 1
WRITE_GAMMA = 2
DROPPED = 3


# Base field

def reduce_word(word):
    return word % P


def inverse_base(value):
    if value % P == 0:
        return 0
    return pow(value, P - 2, P)


# Extension field F_p[x]/(x^4 - 11)

ZERO = (0, 0, 0, 0)
ONE = (1, 0, 0, 0)
X = (0, 1, 0, 0)


def element(value):
    if isinstance(value, int):
        return (value % P, 0, 0, 0)
    return tuple(coefficient % P for coefficient in value)


def add(a, b):
    return tuple((a[k] + b[k]) % P for k in range(4))


def multiply(a, b):
    wide = [0] * 7
    for i in range(4):
        for j in range(4):
            wide[i + j] += a[i] * b[j]
    return tuple((wide[k] + NONRESIDUE * (wide[k + 4] if k < 3 else 0)) % P
                 for k in range(4))


def power(a, exponent):
    result = ONE
    base = a
    while exponent > 0:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def inverse(a):
    # Take 1/0 as 0, because the unit defines a zero denominator that way.
    if a == ZERO:
        return ZERO

    # Multiply by a(-x) to land in F_p[x^2], then by the conjugate there to land in F_p.
    conjugate = (a[0], (P - a[1]) % P, a[2], (P - a[3]) % P)
    even = multiply(a, conjugate)
    even_conjugate = (even[0], 0, (P - even[2]) % P, 0)
    norm = multiply(even, even_conjugate)[0]
    return multiply(multiply(conjugate, even_conjugate), element(inverse_base(norm)))


def divide(n, d):
    return multiply(n, inverse(d))


# Port words

def unpack(tdata):
    return tuple((tdata >> (32 * k)) & MASK32 for k in range(4))


def element_from_tdata(tdata):
    return tuple(reduce_word(word) for word in unpack(tdata))


def tdata_from_element(value):
    return sum(coefficient << (32 * k) for k, coefficient in enumerate(value))


# Port behaviour

class Unit:
    def __init__(self):
        self.reset()

    def reset(self):
        self.next_beta = ZERO
        self.next_gamma = ZERO
        self.beta = ZERO
        self.gamma = ZERO
        self.product_open = False
        self.running = ONE

    def beat(self, tuser, tlast, tdata):
        if tuser == WRITE_BETA:
            self.next_beta = element_from_tdata(tdata)
            return []
        if tuser == WRITE_GAMMA:
            self.next_gamma = element_from_tdata(tdata)
            return []
        if tuser == DROPPED:
            return []

        # Open a product with the parameters written so far
        first = not self.product_open
        if first:
            self.product_open = True
            self.beta = self.next_beta
            self.gamma = self.next_gamma
            self.running = ONE

        # Send the exclusive product, flagged on the first result, then fold in this tuple
        egress = [(int(first), 0, tdata_from_element(self.running))]
        w, identity, sigma, _ = unpack(tdata)
        n = add(add(element(reduce_word(w)), multiply(self.beta, element(reduce_word(identity)))), self.gamma)
        d = add(add(element(reduce_word(w)), multiply(self.beta, element(reduce_word(sigma)))), self.gamma)
        self.running = multiply(self.running, divide(n, d))

        # Close the product with its total
        if tlast:
            egress.append((0, 1, tdata_from_element(self.running)))
            self.product_open = False
        return egress


def run(beats):
    unit = Unit()
    egress = []
    for tuser, tlast, tdata in beats:
        egress.extend(unit.beat(tuser, tlast, tdata))
    return egress


# Beat files

def read_beats(path):
    beats = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 3 or len(text[2]) != 32:
                raise ValueError(f"{path}:{number}: expected 'TUSER TLAST TDATA' with 32 hex digits")
            beats.append((int(text[0]), int(text[1]), int(text[2], 16)))
    return beats


def format_beat(beat):
    tuser, tlast, tdata = beat
    return f"{tuser} {tlast} {tdata:032x}"


def write_beats(path, beats, header=()):
    with open(path, "w") as stream:
        for line in header:
            stream.write(f"# {line}\n")
        for beat in beats:
            stream.write(format_beat(beat) + "\n")


def main(arguments):
    if len(arguments) != 2:
        print("usage: pgu_model.py INGRESS_BEATS EGRESS_BEATS", file=sys.stderr)
        return 2
    ingress = read_beats(arguments[0])
    egress = run(ingress)
    write_beats(arguments[1], egress, [f"expected egress beats for {arguments[0]}, written by model/pgu_model.py"])
    print(f"{arguments[0]}: {len(ingress)} ingress beats, {len(egress)} egress beats")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
