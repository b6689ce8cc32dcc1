P = 15 * 2**27 + 1
R = 1 << 32
MASK31 = (1 << 31) - 1
MASK32 = R - 1

R_MOD_P = R % P                  # 268435454
R2_MOD_P = R * R % P             # 1172168163
P_NEG_INVERSE = P - 2            # -p^-1 mod 2^32
INVERSE_8 = 1761607681           # 1/8 mod p
OMEGA = 1592366214               # 31^((p-1)/8), primitive 8th root of unity


# MODULAR ADD AND SUBTRACT

def add(a, b):
    total = a + b
    return total - P if total >= P else total


def sub(a, b):
    difference = a - b
    return difference + P if difference < 0 else difference


def reduce31(value):
    """Decoder reduction of a 31-bit field: bits above 30 are dropped, then one subtraction of p."""
    value &= MASK31
    return value - P if value >= P else value


# MONTGOMERY PRODUCT

def times_p(m):
    """m * p as the multiplier forms it from shifts and adds."""
    return (m << 31) - (m << 27) + m


def mont_unreduced(a, b):
    """Montgomery product before the final subtraction.

    For 31-bit a and b the result is below 2p, so below 2^32.
    """
    product = a * b
    m = (product & MASK32) * P_NEG_INVERSE & MASK32
    return (product + times_p(m)) >> 32


def mont(a, b):
    """a * b * R^-1 mod p, canonical, for any 31-bit a and b."""
    u = mont_unreduced(a, b)
    return u - P if u >= P else u


def to_mont(x):
    return x * R % P


def power(base, exponent):
    return pow(base % P, exponent, P)


def inverse(x):
    return pow(x % P, P - 2, P)
