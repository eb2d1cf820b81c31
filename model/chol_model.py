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

LAMBDA_BITS = 28          # factor entries, signed fixed point, L = lambda * 2^(e2/2 - 19)
LAMBDA_FRACTION = 38      # a2 << 38 is the scale of the column sums
SUM_BITS = 29             # column sum truncated before scaling
ROOT_BITS = 28            # G = y * 2^27, y = 1/sqrt(x) in (1, 2]
ROOT_MAX = (1 << ROOT_BITS) - 1
V_BITS = 20               # inverse mantissa, signed, normalized
V_EXP_MIN = -96           # inverse exponent, 7 bits with an offset
V_EXP_MAX = 31

# Seed of 1/sqrt(x) for x = D / 2^28 in [1/4, 1): 48 segments on D[27:22], chords lowered by
# half their error, C0 and C1 at 2^14
SEED_C0 = []
SEED_C1 = []


def _build_seed():
    for i in range(16, 64):
        low = i / 64.0
        high = (i + 1) / 64.0
        y_low = low ** -0.5
        drop = y_low - high ** -0.5
        worst = max(y_low - drop * t - (low + t * (high - low)) ** -0.5
                    for t in [k / 256 for k in range(257)])
        SEED_C0.append(round((y_low - worst / 2) * 2 ** 14))
        SEED_C1.append(round(drop * 2 ** 14))


_build_seed()


# formats

def normalize(value, exponent, bits):
    """Round an integer at 2^exponent to a normalized signed mantissa of the given width."""
    if value == 0:
        return 0, 0
    shift = sign_bits(value) - bits
    mant = shift_round(value, shift)
    if sign_bits(mant) > bits:
        mant >>= 1
        shift += 1
    return mant, exponent + shift


def truncate(value, bits):
    """Top bits of a nonzero integer as (mantissa, exponent), rounded toward minus infinity."""
    shift = sign_bits(value) - bits
    if shift <= 0:
        return value << -shift, shift
    return value >> shift, shift


def v_format(mant, exponent):
    """Clamp a V_BITS mantissa to the exponent range: flush to zero below, saturate above."""
    if mant == 0 or exponent < V_EXP_MIN:
        return 0, 0
    if exponent > V_EXP_MAX:
        top = (1 << (V_BITS - 1)) - 1
        return (top if mant > 0 else -top - 1), V_EXP_MAX
    return mant, exponent


# reciprocal root

def root_normalize(d):
    """d > 0 as D * 2^k with D in [2^26, 2^28) and k even (D truncated)."""
    n = d.bit_length()
    k = n - 28 if (n - 28) % 2 == 0 else n - 27
    if k <= 0:
        return d << -k, k
    return d >> k, k


def root_seed(mant):
    index = (mant >> 22) - 16
    fraction = (mant >> 14) & 0xFF
    y = (SEED_C0[index] << 8) - SEED_C1[index] * fraction
    return (y + (1 << 10)) >> 11


def reciprocal_root(mant):
    """G ~ 2^27 / sqrt(mant / 2^28): seed, then one second-order correction."""
    y0 = root_seed(mant)
    residual = (1 << 50) - mant * (y0 * y0)
    coarse = residual >> 30
    square = coarse * coarse
    correction = (residual >> 15) + (square >> 6) + (square >> 7)
    root = (y0 << 16) + ((y0 * correction + (1 << 19)) >> 20)
    return min(root, ROOT_MAX)


# steps

def scale_sum(total, root, half):
    """lambda = total / sqrt(d) with d = D * 2^(2 half), through a SUM_BITS column sum."""
    if total == 0:
        return 0
    mant, exponent = truncate(total, SUM_BITS)
    return saturate(shift_round(mant * root, 41 + half - exponent), LAMBDA_BITS)


def scale_pivot(mant, root, half):
    """lambda(c,c) = sqrt(d)."""
    return saturate(shift_round(mant * root, 41 - half), LAMBDA_BITS)


def scale_inverse(root, half, mant, exponent):
    """V = -g * T, on the update datapath with a zero partial."""
    return add_product((0, 0), -root, (mant, exponent - 41 - half))


def add_product(t, lam, v):
    """T + lambda * V, the smaller aligned down by an arithmetic shift, then one rounding."""
    t_mant, t_exp = t
    v_mant, v_exp = v
    product = lam * v_mant
    if product == 0:
        return t
    if t_mant == 0:
        return v_format(*normalize(product, v_exp, V_BITS))
    a, a_exp = t_mant << 28, t_exp - 28
    b, b_exp = product, v_exp
    limit = V_BITS + 30
    if a_exp >= b_exp:
        b >>= min(a_exp - b_exp, limit)
        top = a_exp
    else:
        a >>= min(b_exp - a_exp, limit)
        top = b_exp
    return v_format(*normalize(a + b, top, V_BITS))


def input_shift(a, e):
    """Even shift that brings the widest lower entry of a << (e & 1) to 16 or 17 sign bits."""
    odd = e & 1
    widest = max(sign_bits(a[r][c]) for r in range(8) for c in range(r + 1))
    return odd, 2 * ((17 - widest - odd) // 2)


def factor_diagonal(a, e):
    """Factor one diagonal tile.

    Returns ('ok', L tile, e_L, W tile, e_W, pivots) with W = L^-1, or ('fail', column).
    """
    odd, spread = input_shift(a, e)
    a2 = [[a[r][c] << (odd + spread) for c in range(8)] for r in range(8)]
    e2 = e - odd - spread

    lam = [[0] * 8 for _ in range(8)]
    inverse = [[(0, 0)] * 8 for _ in range(8)]
    partial = [[(0, 0)] * 8 for _ in range(8)]
    pivots = []
    for c in range(8):
        d = (a2[c][c] << LAMBDA_FRACTION) - sum(lam[c][m] * lam[c][m] for m in range(c))
        if d <= 0:
            return ('fail', c)
        mant, k = root_normalize(d)
        half = k // 2
        root = reciprocal_root(mant)
        pivots.append((root, half))

        # column c of the factor
        lam[c][c] = scale_pivot(mant, root, half)
        for r in range(c + 1, 8):
            total = (a2[r][c] << LAMBDA_FRACTION) - sum(lam[r][m] * lam[c][m] for m in range(c))
            lam[r][c] = scale_sum(total, root, half)

        # row c of the inverse, then its products into the rows below
        for j in range(c):
            inverse[c][j] = scale_inverse(root, half, *partial[c][j])
        inverse[c][c] = add_product((0, 0), root, (1, -41 - half))
        for r in range(c + 1, 8):
            for j in range(c + 1):
                partial[r][j] = add_product(partial[r][j], lam[r][c], inverse[c][j])

    # L tile: L = lambda * 2^(e2/2 - 19)
    l_mant, l_exp = to_tile(lam, e2 // 2 - 19)

    # W tile: W = V * 2^(19 - e2/2), one exponent for the tile
    top = max(x for row in inverse for (m, x) in row if m != 0) + V_BITS - 16
    w_mant = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(r + 1):
            m, x = inverse[r][c]
            if m != 0:
                w_mant[r][c] = saturate(shift_round(m, min(top - x, V_BITS)), 16)
    w_exp = clamp_exponent(top + 19 - e2 // 2)
    if all(v == 0 for row in w_mant for v in row):
        w_exp = E_ZERO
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
