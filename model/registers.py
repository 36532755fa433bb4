# ============================================================================
# registers.py
# Register map and configuration writes
# ============================================================================

from dataclasses import dataclass

ID             = 0x00
CONTROL        = 0x04
COMMAND        = 0x08
DELTA          = 0x0C
FLOOR          = 0x10
STATUS         = 0x14
ROWS_ABSORBED  = 0x18
ROWS_DROPPED   = 0x1C
SOLVES         = 0x20
SYMBOLS        = 0x24
ERROR_POWER    = 0x28
VERSION        = 0x2C
PILOT0         = 0x30
WEIGHT0_I      = 0x40

COMMAND_RESTART     = 1 << 0
COMMAND_CLEAR_FLOOR = 1 << 1
COMMAND_TRACK       = 1 << 2
COMMAND_ACQUIRE     = 1 << 3

RELEASE_MAJOR   = 1
RELEASE_MINOR   = 3

K_MIN           = 3
K_MAX           = 10
VALUE_MASK      = (1 << 19) - 1
BEFORE_STREAM   = 0xFFFF


@dataclass
class Configuration:
    qam:    int = 0
    k:      int = 6
    delta:  int = 1024
    floor:  int = 16
    pilots: int = 0


def control_word(qam, k):
    return (k << 4) | qam


@dataclass(frozen=True)
class Write:
    symbol:  int
    address: int
    data:    int


def apply_write(configuration, write):
    if write.address == CONTROL:
        configuration.qam = write.data & 3
        configuration.k   = min(max((write.data >> 4) & 15, K_MIN), K_MAX)
    elif write.address == DELTA:
        configuration.delta = write.data & VALUE_MASK
    elif write.address == FLOOR:
        configuration.floor = write.data & VALUE_MASK
    elif PILOT0 <= write.address < PILOT0 + 16 and write.address % 4 == 0:
        word  = (write.address - PILOT0) // 4
        mask  = 0xFFFFFFFF << (32 * word)
        value = (write.data & 0xFFFFFFFF) << (32 * word)
        configuration.pilots = (configuration.pilots & ~mask) | value


def pilot_writes(table):
    return [Write(BEFORE_STREAM, PILOT0 + 4 * word, (table >> (32 * word)) & 0xFFFFFFFF)
            for word in range(4)]


def version_value(rotators):
    """VERSION: engine count, major and minor release"""
    return (rotators << 16) | (RELEASE_MAJOR << 8) | RELEASE_MINOR
