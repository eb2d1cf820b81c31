#!/usr/bin/env python3
"""Writes tests/cases/readout.hex, panel readouts at the ends of the leading sign count."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chol_model as model  # noqa: E402
import gen_cases  # noqa: E402
from gen_cases import Case, write_cases  # noqa: E402

UNIT = 16384
UNIT_EXPONENT = -14

# Partition NW holds tile rows 0 to 3 and, at either MAC_COLS, tile columns 0 and 4
NORTH_WEST = [(r, c) for r in range(4) for c in (0, 4)]


def diagonal(values):
    return [[values[r] if r == c else 0 for c in range(8)] for r in range(8)]


def panel_sums(tiles):
    """Accumulators of the panel task (1,0) in a T = 2 case."""
    a, e_a = tiles[(0, 0)]
    result = model.factor_diagonal(a, e_a)
    if result[0] != 'ok':
        sys.exit('the diagonal tile (0,0) does not factor')
    w_mant, w_exp = result[3], result[4]
    mant, e = tiles[(1, 0)]
    return model.grid_task(mant, e, w_mant, w_exp)[2]


def change_vector(value):
    """Bit i set where bits i and i + 1 of the 40-bit accumulator differ."""
    bits = value & ((1 << model.ACC_BITS) - 1)
    return (bits ^ (bits >> 1)) & ((1 << (model.ACC_BITS - 1)) - 1)


def small_sums_case():
    """Every panel sum fits in 8 bits, so the count is 32 and the readout shifts left by 8.

    Tile (0,0) has pivots 1 and 32767, so W(7,7) is 91 against 16384 on the rest of the
    diagonal, and a cross tile of +-1 in column 7 meets only W(7,7).
    """
    column = [1, -1, 0, 1, 0, 0, -1, 1]
    cross = [[column[r] if c == 7 else 0 for c in range(8)] for r in range(8)]
    tiles = {(0, 0): (diagonal([1] * 7 + [32767]), UNIT_EXPONENT),
             (1, 0): (cross, UNIT_EXPONENT),
             (1, 1): (diagonal([UNIT] * 8), UNIT_EXPONENT)}

    sums = [v for row in panel_sums(tiles) for v in row]
    if not any(sums) or max(model.sign_bits(v) for v in sums) != 8:
        sys.exit('small sums: the widest panel sum does not have 8 bits')
    return Case('panel sums of 8 bits, readout count 32', 2, tiles, status='done')


def band_case():
    """The widest sum has 18 bits and its bits 16 and 15 are equal in every sum.

    The change vector of the set then has bit 16 set and bit 15 clear, so the count comes from
    bit 16 alone. W is the unit tile, so each sum is the cross entry times 16384. The readout takes
    the smallest count of the four partitions, so every nonzero sum is placed in NW.
    """
    cross = [[0] * 8 for _ in range(8)]
    cross[0][0] = 6
    cross[1][0] = 7
    cross[3][4] = -7
    tiles = {(0, 0): (diagonal([UNIT] * 8), UNIT_EXPONENT),
             (1, 0): (cross, UNIT_EXPONENT),
             (1, 1): (diagonal([UNIT] * 8), UNIT_EXPONENT)}

    sums = panel_sums(tiles)
    changes = 0
    for r in range(8):
        for c in range(8):
            if sums[r][c] != 0 and (r, c) not in NORTH_WEST:
                sys.exit(f'band: sum ({r},{c}) lies outside partition NW')
            changes |= change_vector(sums[r][c])
    if changes >> 16 != 1 or changes & (1 << 15):
        sys.exit(f'band: change vector {changes:#x} is not bit 16 over a clear bit 15')
    return Case('widest panel sum of 18 bits, bits 16 and 15 equal', 2, tiles, status='done')


def main():
    cases = [small_sums_case(), band_case()]
    header = gen_cases.HEADER
    gen_cases.HEADER = header.replace('gen_cases.py', 'gen_readout_cases.py')
    try:
        write_cases('readout', cases)
    finally:
        gen_cases.HEADER = header


if __name__ == '__main__':
    main()
