"""Checks of the reference model against double precision and the review cases."""

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))
import chol_model as cm  # noqa: E402


def covariance(size, seed, scale_octaves=0, ridge=0.5):
    rng = np.random.default_rng(seed)
    n = 8 * size
    x = rng.standard_normal((n, n + 4))
    a = x @ x.T / n + ridge * np.eye(n)
    return a * 2.0 ** scale_octaves


def factor(matrix, size):
    tiles = cm.matrix_to_tiles(matrix.tolist(), size)
    out, status = cm.factorize(tiles, size)
    return tiles, out, status


def relative_error(matrix, out, size):
    quantized = np.array(cm.tiles_to_matrix(cm.matrix_to_tiles(matrix.tolist(), size), size))
    symmetric = np.tril(quantized) + np.tril(quantized, -1).T
    reference = np.linalg.cholesky(symmetric)
    lower = np.array(cm.tiles_to_matrix(out, size))
    return np.abs(lower - reference).max() / np.abs(reference).max()


@pytest.mark.parametrize("size", range(1, 9))
@pytest.mark.parametrize("octaves", [-40, 0, 37])
def test_matches_double_precision(size, octaves):
    matrix = covariance(size, seed=size, scale_octaves=octaves)
    _, out, status = factor(matrix, size)
    assert status == ('done', None)
    assert relative_error(matrix, out, size) < 2e-4


def test_column_overflow_case():
    # second review, case 1: the substituted column leaves the tile's range
    block = np.eye(8)
    block[0, 1] = block[1, 0] = 10.0
    block[1, 1] = 200.0
    matrix = np.eye(16)
    matrix[:8, :8] = block
    matrix[8, 0] = matrix[0, 8] = 1.0
    matrix[8, 8] = 5.0
    _, out, status = factor(matrix, 2)
    lower = np.array(cm.tiles_to_matrix(out, 2))
    assert status == ('done', None)
    assert lower[8, 0] == pytest.approx(1.0, abs=1e-4)
    assert lower[8, 1] == pytest.approx(-1.0, abs=1e-4)


@pytest.mark.parametrize("cross", [0.0, 1e-4, 0.02])
def test_weak_and_zero_coupling(cross):
    # R1 and T1: large alignment excess and the all-zero cross tile
    matrix = np.diag(np.linspace(1.0, 1.7, 16))
    for i in range(8, 16):
        matrix[i, i - 8] = matrix[i - 8, i] = cross
    tiles, out, status = factor(matrix, 2)
    assert status == ('done', None)
    if cross == 0.0:
        assert tiles[(1, 0)][1] == cm.E_ZERO
    assert relative_error(matrix, out, 2) < 2e-4


def test_alignment_cap_keeps_sign():
    # S3: C = 0x7FFF at an alignment of 23 or more with A and B at the extremes
    for raw in (23, 24, 30, 60):
        a = [[0x4000] * 8 for _ in range(8)]
        b = [[-0x4000] * 8 for _ in range(8)]
        c = [[0x7FFF] * 8 for _ in range(8)]
        mant, exponent, acc = cm.grid_task(a, 0, b, 0, c, raw)
        assert all(v > 0 for row in acc for v in row)
        assert all(m > 0 for row in mant for m in row)


def test_readout_saturates():
    # R4: the largest value rounds up past 0x7FFF
    a = [[0] * 8 for _ in range(8)]
    a[0][0] = 1
    b = [[0] * 8 for _ in range(8)]
    b[0][0] = 65535
    b[1][0] = 3
    mant, exponent, acc = cm.grid_task(a, 0, b, 0)
    assert acc[0][0] == 65535
    assert mant[0][0] == 0x7FFF
    assert exponent == 1


def test_upper_triangle_has_no_effect():
    # T3: entries above the diagonal of a diagonal tile change nothing
    matrix = covariance(2, seed=7)
    tiles = cm.matrix_to_tiles(matrix.tolist(), 2)
    plain, _ = cm.factorize(tiles, 2)
    mant, exponent = tiles[(1, 1)]
    filled = [[32767 if c > r else v for c, v in enumerate(row)] for r, row in enumerate(mant)]
    tiles[(1, 1)] = (filled, exponent)
    changed, _ = cm.factorize(tiles, 2)
    assert changed == plain


@pytest.mark.parametrize("column", range(8))
def test_failed_pivot_column(column):
    matrix = covariance(1, seed=3)
    matrix[column, column] = -1.0
    _, out, status = factor(matrix, 1)
    assert status[0] == 'error'
    assert status[1] <= column


def test_failed_pivot_leaves_earlier_steps():
    # R9 and S2: a failure in diagonal 3 leaves steps 0 to 2 complete
    size = 8
    matrix = covariance(size, seed=11)
    tiles, out, status = factor(matrix, size)
    assert status == ('done', None)
    broken = cm.matrix_to_tiles(matrix.tolist(), size)
    mant, exponent = broken[(3, 3)]
    broken[(3, 3)] = ([[-abs(v) if r == c else v for c, v in enumerate(row)] for r, row in enumerate(mant)], exponent)
    left, status = cm.factorize(broken, size)
    assert status[0] == 'error' and status[1] // 8 == 3
    for j in range(3):
        for i in range(j, size):
            assert left[(i, j)] == out[(i, j)]


def test_reciprocal_root_within_one_lsb():
    rng = np.random.default_rng(5)
    samples = [1 << 26, (1 << 28) - 1, (1 << 27), 3 << 25] + [int(v) for v in rng.integers(1 << 26, 1 << 28, 20000)]
    for mant in samples:
        root = cm.reciprocal_root(mant)
        exact = 2.0 ** 41 / math.sqrt(mant)
        assert abs(root - min(exact, cm.ROOT_MAX)) <= 1.0
