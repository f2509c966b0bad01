# ============================================================================
# fit.py   Iterative conic fit and ellipse extraction
# ============================================================================

from dataclasses import dataclass

from model.arith import divide, isqrt, saturate, wrap

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CENTRE_X        = 768
CENTRE_Y        = 512
SCALE           = 512
FRACTION        = 30
WORD_BITS       = 48
PIVOT_LIMIT     = 4096
MINIMUM_INLIERS = 5
ITERATIONS      = 8
SOLVE_BITS      = 38
CORDIC_GAIN     = 652032874
ANGLE_TABLE     = (16384, 9672, 5110, 2594, 1302, 652, 326, 163,
                   81, 41, 20, 10, 5, 3, 1, 1)
CENTRE_BITS     = 13
SEMI_AXIS_MAX   = 4095

ONE = 1 << FRACTION


@dataclass
class Ellipse:
    centre_x: int
    centre_y: int
    semi_major: int
    semi_minor: int
    angle: int


@dataclass
class FitResult:
    inlier_count: int
    ellipse: Ellipse
    theta: tuple
    reason: str

    @property
    def fitted(self):
        return self.ellipse is not None


# ----------------------------------------------------------------------------
# Moments and normal equations
# ----------------------------------------------------------------------------

def moment_orders():
    return [(i, j) for i in range(5) for j in range(5 - i)]


def moments(points):
    sums = {order: 0 for order in moment_orders()}
    for x, y in points:
        p = x - CENTRE_X
        q = y - CENTRE_Y
        for i, j in sums:
            sums[i, j] += p ** i * q ** j
    return sums


def normal_equations(m):
    s = SCALE
    g = [[0] * 5 for _ in range(5)]

    g[0][0] = m[2, 2]
    g[0][1] = m[1, 3] - m[3, 1]
    g[0][2] = s * m[2, 1]
    g[0][3] = s * m[1, 2]
    g[0][4] = s * s * m[1, 1]
    g[1][1] = m[0, 4] - 2 * m[2, 2] + m[4, 0]
    g[1][2] = s * (m[1, 2] - m[3, 0])
    g[1][3] = s * (m[0, 3] - m[2, 1])
    g[1][4] = s * s * (m[0, 2] - m[2, 0])
    g[2][2] = s * s * m[2, 0]
    g[2][3] = s * s * m[1, 1]
    g[2][4] = s ** 3 * m[1, 0]
    g[3][3] = s * s * m[0, 2]
    g[3][4] = s ** 3 * m[0, 1]
    g[4][4] = s ** 4 * m[0, 0]

    for i in range(5):
        for j in range(i):
            g[i][j] = g[j][i]

    h = [-m[3, 1],
         m[4, 0] - m[2, 2],
         -s * m[3, 0],
         -s * m[2, 1],
         -s * s * m[2, 0]]
    return g, h


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def solve(g, h):
    upper = [g[i][j] for i in range(5) for j in range(i, 5)]
    largest = max(abs(value) for value in upper + h)
    shift = max(0, largest.bit_length() - SOLVE_BITS)
    a = [[g[i][j] >> shift for j in range(5)] for i in range(5)]
    b = [value >> shift for value in h]

    # forward elimination
    for k in range(5):
        if a[k][k] <= PIVOT_LIMIT:
            return None
        for i in range(k + 1, 5):
            factor = wrap(divide(a[i][k] << FRACTION, a[k][k]), WORD_BITS)
            for j in range(k + 1, 5):
                a[i][j] = wrap(a[i][j] - ((factor * a[k][j]) >> FRACTION), WORD_BITS)
            b[i] = wrap(b[i] - ((factor * b[k]) >> FRACTION), WORD_BITS)

    # back substitution
    theta = [0] * 5
    for k in range(4, -1, -1):
        accumulator = b[k]
        for j in range(k + 1, 5):
            accumulator = wrap(accumulator - ((a[k][j] * theta[j]) >> FRACTION), WORD_BITS)
        theta[k] = wrap(divide(accumulator << FRACTION, a[k][k]), WORD_BITS)
    return tuple(theta)


# ----------------------------------------------------------------------------
# Residual test
# ----------------------------------------------------------------------------

def residual(theta, x, y):
    b, c, d, e, f = theta
    p = x - CENTRE_X
    q = y - CENTRE_Y
    conic = b * p * q + c * (q * q - p * p) + ((d * p) << 9) + ((e * q) << 9) + (f << 18)
    return (conic >> FRACTION) + p * p


# ----------------------------------------------------------------------------
# Ellipse
# ----------------------------------------------------------------------------

def cordic(x, y):
    angle = 0
    if x < 0:
        angle = 65536 if y >= 0 else -65536
        x = -x
        y = -y
    for i, step in enumerate(ANGLE_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return x, angle


def ellipse(theta):
    b, c, d, e, f = theta
    a = ONE - c

    discriminant = 4 * a * c - b * b
    if discriminant <= 0:
        return None, "discriminant"
    u0 = divide((b * e - 2 * c * d) << FRACTION, discriminant)
    v0 = divide((b * d - 2 * a * e) << FRACTION, discriminant)
    offset = f + ((d * u0 + e * v0) >> 31)

    # axis direction and eigenvalue spread
    vector_length, z = cordic(a - c, b)
    spread = (vector_length * CORDIC_GAIN) >> FRACTION
    t = (z >> 1) + 32768
    t = ((t + 32768) & 0xFFFF) - 32768
    angle = t >> 2

    lambda_minor = (ONE - spread) >> 1
    lambda_major = (ONE + spread) >> 1
    if lambda_minor <= 0:
        return None, "lambda"
    if offset >= 0:
        return None, "offset"

    major_square = divide(-offset << FRACTION, lambda_minor)
    minor_square = divide(-offset << FRACTION, lambda_major)
    semi_major = min(isqrt(major_square >> 12), SEMI_AXIS_MAX)
    semi_minor = min(isqrt(minor_square >> 12), SEMI_AXIS_MAX)

    limit = 1 << (CENTRE_BITS - 1)
    centre_x = saturate(CENTRE_X + (u0 >> 21), -limit, limit - 1)
    centre_y = saturate(CENTRE_Y + (v0 >> 21), -limit, limit - 1)
    return Ellipse(centre_x, centre_y, semi_major, semi_minor, angle), "fitted"


# ----------------------------------------------------------------------------
# Iterations
# ----------------------------------------------------------------------------

def fit(points, reject):
    theta = None
    inliers = list(points)
    for _ in range(ITERATIONS):
        if theta is not None:
            inliers = [point for point in points if abs(residual(theta, *point)) <= reject]
        if len(inliers) < MINIMUM_INLIERS:
            return FitResult(0, None, theta, "inliers")
        g, h = normal_equations(moments(inliers))
        theta = solve(g, h)
        if theta is None:
            return FitResult(0, None, None, "pivot")

    shape, reason = ellipse(theta)
    if shape is None:
        return FitResult(0, None, theta, reason)
    return FitResult(len(inliers), shape, theta, reason)
