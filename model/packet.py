# ============================================================================
# packet.py   Four-beat gaze packet packing and unpacking
# ============================================================================

from dataclasses import dataclass, field as dataclass_field

from model.arith import field, wrap

# ----------------------------------------------------------------------------
# Flags
# ----------------------------------------------------------------------------

DROPPED        = 1 << 0
NO_FIT         = 1 << 1
FIRST          = 1 << 2
EDGE_OVERFLOW  = 1 << 3
GLINT_OVERFLOW = 1 << 4
SATURATED      = 1 << 5
FITTER_BUSY    = 1 << 6
SWITCH         = 1 << 7

FLAG_NAMES = ("DROPPED", "NO_FIT", "FIRST", "EDGE_OVERFLOW",
              "GLINT_OVERFLOW", "SATURATED", "FITTER_BUSY", "SWITCH")

# ----------------------------------------------------------------------------
# Field layout, (lsb, width)
# ----------------------------------------------------------------------------

HEADER = {
    "frame":        (56, 8),
    "flags":        (48, 8),
    "glint_count":  (44, 4),
    "lost":         (40, 4),
    "hit_total":    (22, 18),
    "edge_count":   (12, 10),
    "inlier_count": (2, 10),
}

SHAPE = {
    "centre_x":   (51, 13),
    "centre_y":   (38, 13),
    "semi_major": (26, 12),
    "semi_minor": (14, 12),
    "angle":      (0, 14),
}

SIGNED = ("centre_x", "centre_y", "angle")

GLINT_SLOTS = 8


@dataclass
class Packet:
    frame: int = 0
    flags: int = 0
    glint_count: int = 0
    lost: int = 0
    hit_total: int = 0
    edge_count: int = 0
    inlier_count: int = 0
    centre_x: int = 0
    centre_y: int = 0
    semi_major: int = 0
    semi_minor: int = 0
    angle: int = 0
    glints: list = dataclass_field(default_factory=list)

    def flag_names(self):
        return [name for bit, name in enumerate(FLAG_NAMES) if self.flags >> bit & 1]


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def pack_word(packet, layout):
    word = 0
    for name, (lsb, width) in layout.items():
        value = getattr(packet, name)
        if name not in SIGNED and not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= field(value, width) << lsb
    return word


def pack_glints(glints):
    if len(glints) > GLINT_SLOTS:
        raise ValueError(f"{len(glints)} glints, at most {GLINT_SLOTS}")
    beats = [0, 0]
    for index, (x, y) in enumerate(glints):
        slot = (field(x, 8) << 8) | field(y, 8)
        beats[index // 4] |= slot << (16 * (index % 4))
    return beats


def pack(packet):
    return [pack_word(packet, HEADER), pack_word(packet, SHAPE)] + pack_glints(packet.glints)


def unpack(beats):
    packet = Packet()
    for word, layout in ((beats[0], HEADER), (beats[1], SHAPE)):
        for name, (lsb, width) in layout.items():
            value = field(word >> lsb, width)
            if name in SIGNED:
                value = wrap(value, width)
            setattr(packet, name, value)
    for index in range(GLINT_SLOTS):
        slot = field(beats[2 + index // 4] >> (16 * (index % 4)), 16)
        if index < packet.glint_count:
            packet.glints.append((slot >> 8, slot & 0xFF))
    return packet
