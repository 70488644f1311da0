"""Floorplan geometry that the pin, macro, slice and check scripts share."""
import math
import os

import odb

# Macro row, west to east: each pair faces its pins into its channel, so the left
# macro of a pair is mirrored. Masters are matched by name, instances by sorted name.
MACRO_PAIRS = [
    ("pilot_history", "fakeram_256x64"),
    ("symbol_buffer", "fakeram7_256x32"),
]
PAIR_ORIENTS = ("MY", "R0")

# Track grids of the pin layers (offset, pitch), as the kit's make_tracks sets them.
PIN_TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_LENGTH = 0.192


def setting(name, kind=str):
    if name not in os.environ:
        raise SystemExit(f"setting {name} is not in the environment")
    return kind(os.environ[name])


def open_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"{path}: no design")
    return db, db.getChip().getBlock()


def save(db, path):
    if odb.write_db(db, path) not in (None, 0, True):
        raise SystemExit(f"could not write {path}")


class Plan:
    """Core, macro row, datapath band and slice rows of a block, in database units."""

    def __init__(self, db, block):
        self.db = db
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.die = block.getDieArea()
        site = None
        for lib in db.getLibs():
            site = site or lib.findSite(setting("SITE"))
        if site is None:
            raise SystemExit("site not found")
        self.site_width = site.getWidth()
        self.row_height = site.getHeight()
        self.halo = self.um(setting("MACRO_HALO", float))
        self.channel = self.snap_up(self.um(setting("MACRO_CHANNEL", float)), self.site_width)
        self.pairs = self.find_pairs()
        self.macro_height = max(inst.getMaster().getHeight() for pair in self.pairs for inst in pair)
        self.macro_y = self.core.yMax() - self.macro_height
        # Datapath band: the core below the macro row and its halo.
        self.band_bottom = self.core.yMin()
        self.band_top = self.macro_y - self.halo
        self.band_rows = (self.band_top - self.band_bottom) // self.row_height
        self.slice_pitch = setting("SLICE_ROW_PITCH", int)
        self.slice_span = setting("SLICE_ROW_SPAN", int)

    def um(self, value):
        return int(round(value * self.dbu))

    def to_um(self, value):
        return value / self.dbu

    @staticmethod
    def snap_up(value, grid):
        return int(math.ceil(value / grid)) * grid

    def snap_x(self, x):
        """Nearest site boundary at or west of x."""
        return self.core.xMin() + ((x - self.core.xMin()) // self.site_width) * self.site_width

    def find_pairs(self):
        pairs = []
        for label, master in MACRO_PAIRS:
            insts = sorted(
                (inst for inst in self.block.getInsts() if inst.getMaster().getName() == master),
                key=lambda inst: inst.getName(),
            )
            if len(insts) != 2:
                raise SystemExit(f"{label}: expected 2 instances of {master}, found {len(insts)}")
            pairs.append(insts)
        return pairs

    def macro_slots(self):
        """(instance, x, y, orient) for every macro, the row ending at the east core edge."""
        slots = []
        east = self.core.xMax()
        for pair in reversed(self.pairs):
            left, right = pair
            right_x = self.snap_x(east - right.getMaster().getWidth())
            left_x = self.snap_x(right_x - self.channel - left.getMaster().getWidth())
            slots.append((right, right_x, self.macro_y, PAIR_ORIENTS[1]))
            slots.append((left, left_x, self.macro_y, PAIR_ORIENTS[0]))
            # Pairs stand back to back, their halos touching.
            east = left_x - 2 * self.halo
        return list(reversed(slots))

    def macro_row_west(self):
        return min(x for _, x, _, _ in self.macro_slots())

    def slice_rows(self, bits):
        """First core row of each bit position, the stack centred in the datapath band.

        Each bit position takes SLICE_ROW_SPAN adjacent core rows, and bit positions
        start SLICE_ROW_PITCH core rows apart.
        """
        span = (bits - 1) * self.slice_pitch + self.slice_span
        if span > self.band_rows:
            raise SystemExit(f"{bits} slice rows at a pitch of {self.slice_pitch} need {span} rows, the band has {self.band_rows}")
        first = (self.band_rows - span) // 2
        return [first + bit * self.slice_pitch for bit in range(bits)]

    def slice_lane_rows(self, bits):
        """Every core row that holds a lane of a slice row."""
        return [first + lane for first in self.slice_rows(bits) for lane in range(self.slice_span)]

    def row_y(self, row):
        return self.band_bottom + row * self.row_height
