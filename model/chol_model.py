"""Bit-exact reference model of Chipiona-CHOL.

The model runs the right-looking blocked algorithm one task at a time, with no
pipelining. Every rounding of the RTL is defined here, in integer arithmetic.
"""

E_ZERO = -128
E_MIN = -127
E_MAX = 127
ACC_BITS = 40
ALIGN_MAX = 23
ALIGN_MIN = -16
LAMBDA_BITS = 25
FP_BITS = 25


# integer helpers

def sign_bits(value):
    """Significant bits of a two's complement value, sign included."""
    if value < 0:
        value = ~value
    return value.bit_length() + 1


def shift_round(value, shift):
    """Arithmetic shift right with round half up; a negative shift is an exact left shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp_exponent(exponent):
    return max(E_MIN, min(E_MAX, exponent))


def to_tile(values, scale):
    """Block-normalize integer values at 2**scale into 16-bit mantissas and one exponent.

    The shift brings the widest value to 16 significant bits. A value that rounds past
    the largest mantissa saturates. An all-zero result gets the fixed exponent E_ZERO.
    """
    widest = max(sign_bits(v) for row in values for v in row)
    shift = widest - 16
    mant = [[saturate(shift_round(v, shift), 16) for v in row] for row in values]
    if all(m == 0 for row in mant for m in row):
        return mant, E_ZERO
    return mant, clamp_exponent(scale + shift)


# grid task

def alignment(e_c, e_a, e_b):
    """Preload shift, A operand shift and product scale of an update.

    The preload shift is capped at 23 so that the aligned C stays below 2**38. The A operands
    take the excess, which leaves them all zero from 16 on, and the product scale is then
    e(C) - 23 whatever the excess.
    """
    raw = e_c - e_a - e_b
    excess = max(0, raw - ALIGN_MAX)
    shift = max(ALIGN_MIN, min(ALIGN_MAX, raw))
    return shift, min(excess, 16), e_a + e_b + excess


def grid_task(a, e_a, b, e_b, c=None, e_c=None, lower=False):
    """One tile product on the grid.

    Update (c given): R = align(C) - A B^T.  Panel (c None): R = A B^T.
    With lower set (an update of a diagonal tile) the entries above the diagonal are left out
    of the normalization and written as zero.
    Returns the result tile, its exponent and the 40-bit accumulators.
    """
    a_shift = 0
    scale = e_a + e_b
    if c is not None:
        pre_shift, a_shift, scale = alignment(e_c, e_a, e_b)
    a_used = [[shift_round(v, a_shift) for v in row] for row in a]
    acc = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for col in range(8):
            if lower and col > r:
                continue
            total = sum(a_used[r][m] * b[col][m] for m in range(8))
            if c is None:
                acc[r][col] = total
            else:
                acc[r][col] = shift_round(c[r][col], -pre_shift) - total
            assert -(1 << (ACC_BITS - 1)) <= acc[r][col] < (1 << (ACC_BITS - 1))
    mant, exponent = to_tile(acc, scale)
    return mant, exponent, acc


def leading_sign_count(value, bits=ACC_BITS):
    """Redundant sign bits of a two's complement value of the given width (res_mag)."""
    return bits - sign_bits(value)


def readout_shift(acc):
    """rd_shift: the right shift that puts the widest accumulator into 16 bits."""
    least = min(leading_sign_count(v) for row in acc for v in row)
    return 24 - least


# diagonal unit

def normalize_fp(value, exponent):
    """Round an integer at 2**exponent to a 25-bit normalized mantissa."""
    if value == 0:
        return 0, 0
    shift = sign_bits(value) - FP_BITS
    mant = shift_round(value, shift)
    if sign_bits(mant) > FP_BITS:
        mant >>= 1
        shift += 1
    return mant, exponent + shift


def reciprocal_root(d):
    """Pivot reciprocal of a positive 50-bit pivot d.

    Returns (g, z): d << z lies in [2**46, 2**48) with z even, and g is the largest
    integer with g * g * (d << z) <= 2**92, so 1/sqrt(d) ~ g * 2**(z/2 - 46).
    """
    odd_gap = 48 - d.bit_length()
    z = odd_gap - (odd_gap & 1)
    dn = d << z
    g = 0
    for bit in range(23, -1, -1):
        trial = g | (1 << bit)
        if trial * trial * dn <= (1 << 92):
            g = trial
    return g, z


def factor_diagonal(a, e):
    """Factor one diagonal tile.

    Returns ('ok', L tile, e_L, W tile, e_W, pivots) with W = L^-1, or ('fail', column).
    """
    if e & 1:
        a2 = [[v * 2 for v in row] for row in a]
        e2 = e - 1
    else:
        a2 = [row[:] for row in a]
        e2 = e
    lam = [[0] * 8 for _ in range(8)]
    pivots = []
    for c in range(8):
        d = (a2[c][c] << 32) - sum(lam[c][m] * lam[c][m] for m in range(c))
        if d <= 0:
            return ('fail', c)
        g, z = reciprocal_root(d)
        shift = 46 - z // 2
        lam[c][c] = saturate(shift_round(d * g, shift), LAMBDA_BITS)
        for r in range(c + 1, 8):
            s = (a2[r][c] << 32) - sum(lam[r][m] * lam[c][m] for m in range(c))
            lam[r][c] = saturate(shift_round(s * g, shift), LAMBDA_BITS)
        pivots.append((g, z))

    # inverse of lambda in floating point, lambda = Lam * 2**-16
    inv = [[(0, 0)] * 8 for _ in range(8)]
    for r in range(8):
        g, z = pivots[r]
        inv[r][r] = normalize_fp(g, z // 2 - 30)
        for c in range(r):
            terms = [(lam[r][m] * inv[m][c][0], inv[m][c][1]) for m in range(c, r) if inv[m][c][0] != 0]
            if not terms:
                inv[r][c] = (0, 0)
                continue
            top = max(x for _, x in terms)
            acc = sum(p >> min(top - x, 63) for p, x in terms)
            s_mant, s_exp = normalize_fp(acc, top - 16)
            p_mant, p_exp = inv[r][r]
            inv[r][c] = normalize_fp(-(s_mant * p_mant), s_exp + p_exp)

    # L tile: L = Lam * 2**(e2/2 - 16)
    l_mant, l_exp = to_tile(lam, e2 // 2 - 16)

    # W tile: W = inv * 2**(-e2/2), one exponent for the tile
    nonzero = [(m, x - e2 // 2) for row in inv for (m, x) in row if m != 0]
    top = max(x for _, x in nonzero) + 9
    w_mant = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            m, x = inv[r][c]
            if m != 0:
                w_mant[r][c] = saturate(shift_round(m, top - (x - e2 // 2)), 16)
    w_exp = clamp_exponent(top)
    return ('ok', l_mant, l_exp, w_mant, w_exp, pivots)


# whole factorization

def tile_order(size):
    """Load and unload order: column by column, top to bottom."""
    return [(i, j) for j in range(size) for i in range(j, size)]


def transpose_free(tile):
    return [row[:] for row in tile]


def factorize(tiles, size):
    """Unpipelined blocked Cholesky on a dict {(i, j): (mant, exp)}.

    Returns (tiles, status) where status is ('done', None) or ('error', failing column).
    """
    tiles = {key: (transpose_free(m), e) for key, (m, e) in tiles.items()}
    for k in range(size):
        a, e = tiles[(k, k)]
        result = factor_diagonal(a, e)
        if result[0] == 'fail':
            return tiles, ('error', 8 * k + result[1])
        _, l_mant, l_exp, w_mant, w_exp, _ = result
        tiles[(k, k)] = (l_mant, l_exp)
        for i in range(k + 1, size):
            a, e = tiles[(i, k)]
            mant, exponent, _ = grid_task(a, e, w_mant, w_exp)
            tiles[(i, k)] = (mant, exponent)
        for j in range(k + 1, size):
            for i in range(j, size):
                a, e_a = tiles[(i, k)]
                b, e_b = tiles[(j, k)]
                c, e_c = tiles[(i, j)]
                mant, exponent, _ = grid_task(a, e_a, b, e_b, c, e_c, lower=(i == j))
                tiles[(i, j)] = (mant, exponent)
    return tiles, ('done', None)


# conversion from and to real numbers

def tile_from_real(block):
    """Round a real 8x8 block to a normalized tile."""
    peak = max(abs(v) for row in block for v in row)
    if peak == 0.0:
        return [[0] * 8 for _ in range(8)], E_ZERO
    import math
    exponent = math.floor(math.log2(peak)) - 14
    exponent = clamp_exponent(exponent)
    mant = [[saturate(int(math.floor(v / 2.0 ** exponent + 0.5)), 16) for v in row] for row in block]
    return mant, exponent


def tile_to_real(mant, exponent):
    return [[m * 2.0 ** exponent for m in row] for row in mant]


def matrix_to_tiles(matrix, size):
    tiles = {}
    for (i, j) in tile_order(size):
        block = [[matrix[8 * i + r][8 * j + c] for c in range(8)] for r in range(8)]
        tiles[(i, j)] = tile_from_real(block)
    return tiles


def tiles_to_matrix(tiles, size):
    n = 8 * size
    matrix = [[0.0] * n for _ in range(n)]
    for (i, j), (mant, exponent) in tiles.items():
        real = tile_to_real(mant, exponent)
        for r in range(8):
            for c in range(8):
                matrix[8 * i + r][8 * j + c] = real[r][c]
    return matrix
