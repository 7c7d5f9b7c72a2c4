#!/usr/bin/env python3
# Fixed-point QR preprocessing model

import math
import random

GAIN = 39797
ONE = 4096


def sat16(value):
    return max(-32768, min(32767, value))


def gain(value):
    return sat16((value * GAIN + 32768) >> 16)


def quadrant_turn(x, y):
    if x < 0:
        if y >= 0:
            return (2, y, -x)
        return (3, -y, x)
    return (0, x, y)


def vector(x, y):
    quadrant, x, y = quadrant_turn(x, y)
    directions = []
    for i in range(14):
        d = 1 if y >= 0 else 0
        directions.append(d)
        if d:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return gain(x), (quadrant, directions)


def rotate(x, y, steer):
    quadrant, directions = steer
    if quadrant == 2:
        x, y = y, -x
    elif quadrant == 3:
        x, y = -y, x
    for i, d in enumerate(directions):
        if d:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return gain(x), gain(y)


def round12(value):
    return sat16((value + 2048) >> 12)


def cmul(a, c):
    return (a[0] * c[0] - a[1] * c[1], a[0] * c[1] + a[1] * c[0])


def phase(rows, column, steer):
    for row in rows:
        row[column] = rotate(row[column][0], row[column][1], steer)


def tree(rows, keep, zero, steer):
    for row in rows:
        real = rotate(row[keep][0], row[zero][0], steer)
        imag = rotate(row[keep][1], row[zero][1], steer)
        row[keep] = (real[0], imag[0])
        row[zero] = (real[1], imag[1])


def updates(h, sqrt_alpha):
    f = [[(ONE if r == j - 1 else 0, 0) for j in range(5)] for r in range(4)]
    for r in range(4):
        f[r][0] = (0, 0)
    qa = [[(0, 0)] * 5 for _ in range(4)]
    qa = [list(row) for row in qa]
    for i in range(4):
        lead = [None] * 5
        for j in range(1, 5):
            acc = (0, 0)
            for k in range(4):
                term = cmul(h[i][k], f[k][j])
                acc = (acc[0] + term[0], acc[1] + term[1])
            lead[j] = (round12(acc[0]), round12(acc[1]))
        rows = f + qa
        for r in range(4):
            f[r][0] = (0, 0)
            qa[r][0] = (-ONE if r == i else 0, 0)
        mags = [0] * 5
        for j in range(1, 5):
            mags[j], steer = vector(*lead[j])
            phase(rows, j, steer)
        beta, steer = vector(mags[2], mags[1])
        tree(rows, 2, 1, steer)
        alpha, steer = vector(mags[4], mags[3])
        tree(rows, 4, 3, steer)
        lam, steer = vector(alpha, beta)
        tree(rows, 4, 2, steer)
        _, steer = vector(sqrt_alpha, lam)
        tree(rows, 0, 4, steer)
    return f, qa


def retriangularize(f, qa):
    remaining = [0, 1, 2, 3]
    order = []
    for s in range(3):
        columns = 4 - s
        best = None
        for r in remaining:
            norm = sum(f[r][j][0] ** 2 + f[r][j][1] ** 2 for j in range(1, columns + 1))
            if best is None or norm < best[0]:
                best = (norm, r)
        lead_row = best[1]
        order.append(lead_row)
        remaining.remove(lead_row)
        followers = [f[r] for r in remaining] + qa
        mags = [0] * 5
        for j in range(1, columns + 1):
            mags[j], steer = vector(*f[lead_row][j])
            phase(followers, j, steer)
        if columns == 4:
            beta, steer = vector(mags[2], mags[1])
            tree(followers, 2, 1, steer)
            alpha, steer = vector(mags[4], mags[3])
            tree(followers, 4, 3, steer)
            last, steer = vector(alpha, beta)
            tree(followers, 4, 2, steer)
        elif columns == 3:
            beta, steer = vector(mags[2], mags[1])
            tree(followers, 2, 1, steer)
            last, steer = vector(mags[3], beta)
            tree(followers, 3, 2, steer)
        else:
            last, steer = vector(mags[2], mags[1])
            tree(followers, 2, 1, steer)
        for j in range(1, columns):
            f[lead_row][j] = (0, 0)
        f[lead_row][columns] = (last, 0)
    lead_row = remaining[0]
    order.append(lead_row)
    m, steer = vector(*f[lead_row][1])
    phase(qa, 1, steer)
    f[lead_row][1] = (m, 0)
    return order


def decompose(h, sqrt_alpha):
    """h: 4x4 list of (re, im) Q4.12; returns (f, qa, order)."""
    f, qa = updates(h, sqrt_alpha)
    order = retriangularize(f, qa)
    return [row[1:] for row in f], [row[1:] for row in qa], order


def reference(h, sqrt_alpha, order):
    """Double precision: same algorithm with exact rotations, in the given order."""
    import numpy as np
    hc = np.array([[complex(e[0], e[1]) / ONE for e in row] for row in h])
    a = sqrt_alpha / ONE
    m = 4
    pre = np.vstack([hc, a * np.eye(m)])
    q, r = np.linalg.qr(pre)
    # F = sqrt(alpha) R^-1 up to a unitary; orient it to the fixed-point order
    f = a * np.linalg.inv(r)
    qa = q[:m, :]
    # re-triangularize: rows of f in reverse detection order, upper triangular, real positive diagonal
    perm = list(reversed(order))
    fp = f[perm, :]
    # find unitary U with fp @ U upper triangular: RQ decomposition via QR of flipped conjugate transpose
    flip = np.eye(m)[::-1]
    qq, rr = np.linalg.qr((flip @ fp).conj().T)
    # fp = flip @ rr^H @ qq^H ; want fp U = T upper triangular: U = qq, T = flip rr^H flip? check below
    u = qq @ flip
    t = fp @ u
    d = np.diag(np.exp(-1j * np.angle(np.diag(t))))
    u = u @ d
    t = fp @ u
    return t, qa @ u


def check(seed=1, count=200, scale=2.0, sqrt_alpha=ONE):
    import numpy as np
    rng = random.Random(seed)
    worst_f = worst_q = 0.0
    for _ in range(count):
        h = [[(int(rng.gauss(0, scale / 2) * ONE), int(rng.gauss(0, scale / 2) * ONE)) for _ in range(4)] for _ in range(4)]
        h = [[(sat16(e[0]), sat16(e[1])) for e in row] for row in h]
        f, qa, order = decompose(h, sqrt_alpha)
        t, qref = reference(h, sqrt_alpha, order)
        tri = np.array([[complex(*f[r][j]) / ONE for j in range(4)] for r in reversed(order)])
        qfix = np.array([[complex(*qa[r][j]) / ONE for j in range(4)] for r in range(4)])
        worst_f = max(worst_f, np.max(np.abs(np.triu(tri) - np.triu(t))))
        worst_q = max(worst_q, np.max(np.abs(qfix - qref)))
    return worst_f * ONE, worst_q * ONE


if __name__ == "__main__":
    for sa in (ONE, ONE // 4, ONE // 32, ONE // 128, 2 * ONE):
        print(sa, check(sqrt_alpha=sa, count=100))
