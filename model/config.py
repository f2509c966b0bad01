# ============================================================================
# config.py   Staged register set and its APB writes
# ============================================================================

from dataclasses import dataclass, fields

# ----------------------------------------------------------------------------
# Register map, (offset, width)
# ----------------------------------------------------------------------------

REGISTERS = {
    "x_offset":        (0x020, 12),
    "x_scale":         (0x024, 16),
    "x_shift":         (0x028, 5),
    "y_offset":        (0x02C, 12),
    "y_scale":         (0x030, 16),
    "y_shift":         (0x034, 5),
    "glint_threshold": (0x038, 12),
    "pupil_threshold": (0x03C, 12),
    "fit_reject":      (0x040, 24),
}

COMMIT = 0x044


@dataclass(frozen=True)
class Config:
    x_offset: int = 0x000
    x_scale: int = 0x0100
    x_shift: int = 0x00
    y_offset: int = 0x000
    y_scale: int = 0x0100
    y_shift: int = 0x00
    glint_threshold: int = 0xC00
    pupil_threshold: int = 0x200
    fit_reject: int = 0x004000

    def __post_init__(self):
        for name, (_, width) in REGISTERS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value:#x} does not fit {width} bits")

    @classmethod
    def from_writes(cls, writes):
        names = {offset: name for name, (offset, _) in REGISTERS.items()}
        return cls(**{names[address]: data for address, data in writes})

    def writes(self):
        return [(REGISTERS[item.name][0], getattr(self, item.name)) for item in fields(self)]
