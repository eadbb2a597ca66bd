# ============================================================================
# tables.py : rotation table and CORDIC angle constants
# ============================================================================
import math

TABLE_SIZE      = 1024
TABLE_AMPLITUDE = 2047
CORDIC_STEPS    = 14


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# ----------------------------------------------------------------------------
# Rotation table, indexed by theta[15:6]
# ----------------------------------------------------------------------------
COS = [round_half_away(TABLE_AMPLITUDE * math.cos(2 * math.pi * index / TABLE_SIZE))
       for index in range(TABLE_SIZE)]
SIN = [round_half_away(TABLE_AMPLITUDE * math.sin(2 * math.pi * index / TABLE_SIZE))
       for index in range(TABLE_SIZE)]

# ----------------------------------------------------------------------------
# CORDIC angles, 32768 = half a turn
# ----------------------------------------------------------------------------
CORDIC_ANGLE = [round_half_away(32768 * math.atan(2.0 ** -i) / math.pi)
                for i in range(CORDIC_STEPS)]
