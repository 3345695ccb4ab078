# ============================================================================
# cat_model.py    Reference model of Atikokan-CAT at its ports
# ============================================================================

from collections import namedtuple

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
BANKS        = 2
ROWS         = 256
WAYS         = 4
TUNNELS      = 256
LATENCY      = 10
CLEAR_CYCLES = 256

POLY_BANK0   = 0x07
POLY_BANK1   = 0x1D
SEED0_RESET  = 0x5A
SEED1_RESET  = 0xA5
ID_VALUE     = 0x43415401

KEY_MASK     = (1 << 60) - 1
DATA_MASK    = (1 << 120) - 1

OP_INSERT    = 1
OP_REROLE    = 2
OP_DELETE    = 3
OP_AGE       = 4
OP_CLEAR     = 5

INSERTED     = 0
REFRESHED    = 1
REROLED      = 2
DELETED      = 3
AGED         = 4
EXPIRED      = 5
CLEARED      = 6
TABLE_FULL   = 8
KEY_ABSENT   = 9
NOT_VALID    = 10
INVALID      = 11

OKAY         = 0
SLVERR       = 2

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID                = 0x000
REG_CONTROL           = 0x004
REG_STATUS            = 0x008
REG_SEED0             = 0x010
REG_SEED1             = 0x014
REG_ACTIVE_SEEDS      = 0x018
REG_INJECT            = 0x020
REG_CMD_STATUS        = 0x030
REG_IND_ADDR          = 0x040
REG_IND_CTRL          = 0x044
REG_IND_STATUS        = 0x048
REG_IND_DATA0         = 0x050
REG_CNT_LOOKUPS       = 0x100
REG_CNT_HITS          = 0x104
REG_CNT_MISSES        = 0x108
REG_CNT_CORRECTED     = 0x10C
REG_CNT_UNCORRECTABLE = 0x110
REG_CNT_APPLIED       = 0x114
REG_CNT_UNCHANGED     = 0x118

COUNTER_NAMES = ["lookups", "hits", "misses", "corrected", "uncorrectable", "applied", "unchanged"]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# CRC-8 row hash
# ----------------------------------------------------------------------------
def _crc_table(poly, width):
    table = []
    for index in range(1 << width):
        crc = index << (8 - width)
        for _ in range(width):
            crc = ((crc << 1) ^ poly) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


_BYTE_TABLES   = {poly: _crc_table(poly, 8) for poly in (POLY_BANK0, POLY_BANK1)}
_NIBBLE_TABLES = {poly: _crc_table(poly, 4) for poly in (POLY_BANK0, POLY_BANK1)}


def crc8(key, seed, poly):
    # The 60-bit key is a leading nibble and seven bytes, most significant first.
    crc = seed & 0xFF
    crc = ((crc << 4) & 0xFF) ^ _NIBBLE_TABLES[poly][(crc >> 4) ^ field(key, 56, 4)]
    for shift in range(48, -1, -8):
        crc = _BYTE_TABLES[poly][crc ^ field(key, shift, 8)]
    return crc


def rows_of(key, seed0, seed1):
    return crc8(key, seed0, POLY_BANK0), crc8(key, seed1, POLY_BANK1)


# ----------------------------------------------------------------------------
# SEC-DED (128,120)
# ----------------------------------------------------------------------------
DATA_POSITIONS   = [position for position in range(1, 128) if position & (position - 1)]
_DATA_AT         = {position: bit for bit, position in enumerate(DATA_POSITIONS)}

CLEAN            = 0
CORRECTED        = 1
UNCORRECTABLE    = 2


def ecc_encode(data):
    check = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            check ^= position
    word = (check << 120) | (data & DATA_MASK)
    parity = bin(word).count("1") & 1
    return word | (parity << 127)


def ecc_decode(word):
    """Return (status, corrected data)."""
    data = word & DATA_MASK
    check = field(word, 120, 7)
    syndrome = check
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            syndrome ^= position
    odd = bin(word).count("1") & 1

    if syndrome == 0 and not odd:
        return CLEAN, data
    if not odd:
        return UNCORRECTABLE, data
    if syndrome in _DATA_AT:
        data ^= 1 << _DATA_AT[syndrome]
    return CORRECTED, data


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------
def make_entry(key, role, tunnel=0, egress_vlan=0, home_port=0, policy=0, age=0):
    return ((key & KEY_MASK)
            | (role & 3) << 60
            | (tunnel & 0xFF) << 62
            | (egress_vlan & 0xFFF) << 70
            | (home_port & 0xFFFF) << 82
            | (policy & 0x3FF) << 98
            | (age & 0xFFF) << 108)


def entry_role(data):
    return field(data, 60, 2)


def entry_age(data):
    return field(data, 108, 12)


def make_descriptor(key, port=0, tag=0):
    return (key & KEY_MASK) | (port & 0xFFFF) << 60 | (tag & 0xFFFFF) << 76


def make_command(opcode, data=0, bank=0, row=0, way=0, sequence=0):
    return ((data & DATA_MASK)
            | (opcode & 7) << 120
            | (bank & 1) << 123
            | (row & 0xFF) << 124
            | (way & 3) << 132
            | (sequence & 0x3FF) << 134)


def make_result(data, tunnel_descriptor, hit, mismatch, corrected, uncorrectable, tag):
    result = (int(corrected) << 90) | (int(uncorrectable) << 91) | (tag << 92)
    if hit:
        result |= (tunnel_descriptor
                   | field(data, 70, 12) << 64
                   | field(data, 98, 10) << 76
                   | entry_role(data) << 86
                   | 1 << 88
                   | int(mismatch) << 89)
    return result


Outputs = namedtuple("Outputs", "res_valid res_data cmd_ready")


# ----------------------------------------------------------------------------
# Pipeline records
# ----------------------------------------------------------------------------
class Update:
    """One accepted command, from acceptance to retirement."""

    def __init__(self, command, accepted, seed0, seed1):
        self.command   = command
        self.opcode    = field(command, 120, 3)
        self.data      = command & DATA_MASK
        self.sequence  = field(command, 134, 10)
        self.accepted  = accepted
        self.read_slot = None
        self.changes   = None
        self.written   = None
        self.forward   = False
        self.location  = None
        self.new_data  = None
        self.outcome   = None
        self.commit    = None
        self.release   = None

        if self.opcode in (OP_AGE, OP_CLEAR):
            row = field(command, 124, 8)
            self.rows = (row, row)
        else:
            self.rows = rows_of(self.data & KEY_MASK, seed0, seed1)

    def valid(self):
        if self.opcode in (OP_INSERT, OP_REROLE):
            return entry_role(self.data) != 0
        return self.opcode in (OP_DELETE, OP_AGE, OP_CLEAR)

    def unwritten(self, slot):
        if slot <= self.read_slot + 5:
            return True
        return bool(self.changes) and (self.written is None or self.written >= slot)


class Slot:
    def __init__(self, owner, **fields):
        self.owner = owner
        self.__dict__.update(fields)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class CatModel:
    def __init__(self, window_depth=8):
        self.window_depth = window_depth
        self.memory = [[[0] * WAYS for _ in range(ROWS)] for _ in range(BANKS)]
        self.tunnel = [0] * TUNNELS
        self.edge = 0
        self._reset_axi()
        self._reset_core()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------
    def _reset_core(self):
        self.in_reset        = True
        self.slots           = {}
        self.updates         = []
        self.retired         = []
        self.history         = []
        self.active_seed0    = SEED0_RESET
        self.active_seed1    = SEED1_RESET
        self.counters        = dict.fromkeys(COUNTER_NAMES, 0)
        self.cmd_status      = 0
        self.cmd_ready       = 0
        self.clear_requested = False
        self.clear_start     = None
        self.clear_tunnels   = False
        self.inject_armed    = False
        self.indirect_last   = False
        if self.indirect is not None:
            self._finish_indirect(SLVERR)

    def _reset_axi(self):
        self.seed0              = SEED0_RESET
        self.seed1              = SEED1_RESET
        self.inject             = 0
        self.ind_address        = 0
        self.ind_data           = [0, 0, 0, 0]
        self.ind_status         = 0
        self.indirect           = None
        self.indirect_response  = None
        if hasattr(self, "inject_armed"):
            self.inject_armed = False

    def axi_reset(self):
        """AXI reset alone: an access in flight still completes in the core."""
        pending = self.indirect
        self._reset_axi()
        if pending is not None:
            pending["dropped"] = True
            self.indirect = pending

    # ------------------------------------------------------------------------
    # AXI registers
    # ------------------------------------------------------------------------
    def write_register(self, address, value, strobe=0xF):
        """Return the write response, or None while an indirect access runs."""
        # After an AXI reset no write is taken until the core has finished the
        # access that the reset met, so its request fields stay as they were.
        if self.indirect is not None and self.indirect["dropped"]:
            return None
        lanes = 0
        for lane in range(4):
            if strobe >> lane & 1:
                lanes |= 0xFF << (8 * lane)

        def merge(old):
            return (old & ~lanes) | (value & lanes)

        if address == REG_CONTROL:
            value &= lanes
            if value & 1:
                self.clear_requested = True
            if value & 2:
                self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        elif address == REG_SEED0:
            self.seed0 = merge(self.seed0) & 0xFF
        elif address == REG_SEED1:
            self.seed1 = merge(self.seed1) & 0xFF
        elif address == REG_INJECT:
            self.inject = merge(self.inject) & 0x17F7F
            if value & lanes & (1 << 31):
                self.inject_armed = True
        elif address == REG_IND_ADDR:
            self.ind_address = merge(self.ind_address) & 0x7FF
        elif REG_IND_DATA0 <= address <= REG_IND_DATA0 + 12 and address % 4 == 0:
            index = (address - REG_IND_DATA0) // 4
            self.ind_data[index] = merge(self.ind_data[index])
        elif address == REG_IND_CTRL:
            if self.indirect is not None:
                raise RuntimeError("indirect access still outstanding")
            write = bool(value & 1)
            tunnel = bool(value & 2)
            if write and not tunnel:
                return SLVERR
            if self.in_reset:
                return SLVERR
            self.indirect = {"write": write, "tunnel": tunnel, "address": self.ind_address,
                             "data": self.ind_data[0] | self.ind_data[1] << 32, "dropped": False}
            self.indirect_response = None
            return None
        else:
            return SLVERR
        return OKAY

    def read_register(self, address):
        counter_base = {REG_CNT_LOOKUPS + 4 * index: name for index, name in enumerate(COUNTER_NAMES)}
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_CONTROL:
            return 0, OKAY
        if address == REG_STATUS:
            clearing = self.clear_requested or self.clear_start is not None
            value = (int(clearing) | int(self.in_reset) << 1
                     | int(self.indirect is not None) << 2 | int(self.inject_armed) << 3)
            return value, OKAY
        if address == REG_SEED0:
            return self.seed0, OKAY
        if address == REG_SEED1:
            return self.seed1, OKAY
        if address == REG_ACTIVE_SEEDS:
            return self.active_seed0 | self.active_seed1 << 8, OKAY
        if address == REG_INJECT:
            return self.inject | int(self.inject_armed) << 31, OKAY
        if address == REG_CMD_STATUS:
            return self.cmd_status, OKAY
        if address == REG_IND_ADDR:
            return self.ind_address, OKAY
        if address == REG_IND_CTRL:
            return 0, OKAY
        if address == REG_IND_STATUS:
            return self.ind_status, OKAY
        if REG_IND_DATA0 <= address <= REG_IND_DATA0 + 12 and address % 4 == 0:
            return self.ind_data[(address - REG_IND_DATA0) // 4], OKAY
        if address in counter_base:
            return self.counters[counter_base[address]] & 0xFFFFFFFF, OKAY
        return 0, SLVERR

    def _finish_indirect(self, response, read_data=None, status=None):
        dropped = self.indirect["dropped"]
        self.indirect = None
        if dropped:
            return
        if read_data is not None:
            self.ind_data = [field(read_data, 32 * index, 32) for index in range(4)]
        if status is not None:
            self.ind_status = status
        self.indirect_response = response

    # ------------------------------------------------------------------------
    # Table access
    # ------------------------------------------------------------------------
    def _read_bucket(self, rows):
        words = []
        for bank in range(BANKS):
            for way in range(WAYS):
                status, data = ecc_decode(self.memory[bank][rows[bank]][way])
                words.append((bank, way, status, data))
        return words

    def _write_word(self, bank, row, way, data):
        word = ecc_encode(data)
        if self.inject_armed:
            word ^= 1 << field(self.inject, 0, 7)
            if self.inject >> 16 & 1:
                word ^= 1 << field(self.inject, 8, 7)
            self.inject_armed = False
        self.memory[bank][row][way] = word

    @staticmethod
    def _first_hit(words, key):
        for bank, way, status, data in words:
            if status != UNCORRECTABLE and entry_role(data) != 0 and data & KEY_MASK == key:
                return bank, way, data
        return None

    # ------------------------------------------------------------------------
    # Engine decision
    # ------------------------------------------------------------------------
    def _decide(self, update, words):
        command_data = update.data
        key = command_data & KEY_MASK
        update.changes = False
        update.forward = True

        if not update.valid():
            update.outcome = INVALID
            return

        if update.opcode in (OP_AGE, OP_CLEAR):
            bank = field(update.command, 123, 1)
            way = field(update.command, 132, 2)
            status, data = [(s, d) for b, w, s, d in words if b == bank and w == way][0]
            update.location = (bank, update.rows[bank], way)

            if update.opcode == OP_AGE:
                if status == UNCORRECTABLE or entry_role(data) == 0:
                    update.outcome = NOT_VALID
                    return
                step = entry_age(command_data)
                age = entry_age(data)
                data &= ~(0xFFF << 108)
                if age <= step:
                    update.new_data = data & ~(3 << 60)
                    update.outcome = EXPIRED
                else:
                    update.new_data = data | (age - step) << 108
                    update.outcome = AGED
            elif status == UNCORRECTABLE:
                update.new_data = 0
                update.forward = False
                update.outcome = CLEARED
            else:
                # An empty way keeps the key it held before its delete. Forwarding
                # a clear of it would hide a valid copy of that key elsewhere in
                # the bucket until the write retires, so only a valid word forwards.
                update.new_data = data & KEY_MASK
                update.forward = entry_role(data) != 0
                update.outcome = CLEARED
            update.changes = True
            return

        hit = self._first_hit(words, key)
        if update.opcode == OP_INSERT:
            if hit is not None:
                bank, way, _ = hit
                update.outcome = REFRESHED
            else:
                empty = [(b, w) for b, w, s, d in words if s != UNCORRECTABLE and entry_role(d) == 0]
                if not empty:
                    update.outcome = TABLE_FULL
                    return
                bank, way = empty[0]
                update.outcome = INSERTED
            update.new_data = command_data
        else:
            if hit is None:
                update.outcome = KEY_ABSENT
                return
            bank, way, data = hit
            if update.opcode == OP_REROLE:
                keep = data & ~((3 << 60) | (0xFF << 62) | (0xFFFF << 82))
                take = command_data & ((3 << 60) | (0xFF << 62) | (0xFFFF << 82))
                update.new_data = keep | take
                update.outcome = REROLED
            else:
                update.new_data = data & ~(3 << 60)
                update.outcome = DELETED
        update.location = (bank, update.rows[bank], way)
        update.changes = True

    # ------------------------------------------------------------------------
    # Slot arbitration
    # ------------------------------------------------------------------------
    def _blocked(self, rows, slot):
        for update in self.updates:
            if update.read_slot is None:
                continue
            if (update.rows[0] == rows[0] or update.rows[1] == rows[1]) and update.unwritten(slot):
                return True
        return False

    def _arbitrate(self, slot):
        writable = [u for u in self.updates
                    if u.read_slot is not None and u.read_slot + 5 <= slot
                    and u.changes and u.written is None]
        if writable:
            update = min(writable, key=lambda u: u.read_slot)
            update.written = slot
            return Slot("write", update=update)

        unread = [u for u in self.updates if u.read_slot is None and u.accepted + 1 <= slot]
        engine = None
        if unread:
            oldest = min(unread, key=lambda u: u.accepted)
            if not self._blocked(oldest.rows, slot):
                engine = oldest

        # An indirect read gives way to a waiting engine read when the last read
        # slot went to an indirect read, so a stream of AXI reads cannot hold
        # commands off while idle slots are scarce.
        access = self.indirect
        if access is not None and not access["tunnel"] and not access.get("issued"):
            row = field(access["address"], 0, 8)
            if not self._blocked((row, row), slot) and not (self.indirect_last and engine):
                access["issued"] = True
                self.indirect_last = True
                return Slot("indirect", access=access)

        if engine is not None:
            engine.read_slot = slot
            self.indirect_last = False
            return Slot("engine", update=engine)
        return None

    # ------------------------------------------------------------------------
    # Clock edge
    # ------------------------------------------------------------------------
    def step(self, rst_n=1, lkup_valid=0, lkup_desc=0, cmd_valid=0, cmd_data=0):
        """Advance one clk edge with the inputs sampled at it."""
        self.edge += 1
        edge = self.edge

        if not rst_n:
            self._reset_core()
            return Outputs(0, 0, 0)
        was_in_reset = self.in_reset
        self.in_reset = False
        if was_in_reset:
            self._start_clear(edge, tunnels=True)

        # result
        result = self.slots.pop(edge - LATENCY, None)
        outputs_valid, outputs_data = 0, 0
        if result is not None and result.owner == "lookup":
            outputs_valid, outputs_data = 1, result.result
            self.counters["lookups"] += 1
            self.counters["hits" if result.hit else "misses"] += 1

        self._tunnel_stage(edge)
        self._select_stage(edge)
        self._correct_stage(edge)
        self._memory_stage(edge)
        self._capture(edge, lkup_valid, lkup_desc)

        # command port
        if cmd_valid and self.cmd_ready:
            update = Update(cmd_data, edge, self.active_seed0, self.active_seed1)
            self.updates.append(update)
            self.history.append(update)
        if self.clear_requested and self.clear_start is None and not self.updates:
            self.clear_requested = False
            self._start_clear(edge + 1, tunnels=False)
        clearing = self.clear_requested or self.clear_start is not None
        self.cmd_ready = int(not clearing and len(self.updates) < self.window_depth)

        self.retired = [u for u in self.retired if u.release >= edge - LATENCY]
        return Outputs(outputs_valid, outputs_data, self.cmd_ready)

    def _start_clear(self, edge, tunnels):
        self.clear_start = edge
        self.clear_tunnels = tunnels
        self.active_seed0 = self.seed0
        self.active_seed1 = self.seed1

    def _clearing(self, slot):
        return self.clear_start is not None and self.clear_start <= slot < self.clear_start + CLEAR_CYCLES

    # ------------------------------------------------------------------------
    # Stages
    # ------------------------------------------------------------------------
    def _capture(self, edge, lkup_valid, lkup_desc):
        if self.clear_start is not None and edge >= self.clear_start + CLEAR_CYCLES:
            self.clear_start = None
        if lkup_valid:
            rows = rows_of(lkup_desc & KEY_MASK, self.active_seed0, self.active_seed1)
            self.slots[edge] = Slot("lookup", descriptor=lkup_desc, rows=rows, clear=self._clearing(edge))
            return
        if self._clearing(edge):
            self.slots[edge] = Slot("clear", row=edge - self.clear_start)
            return
        owner = self._arbitrate(edge)
        if owner is not None:
            self.slots[edge] = owner
        else:
            self.slots[edge] = Slot("idle")

    def _memory_stage(self, edge):
        slot = self.slots.get(edge - 2)
        if slot is None:
            return

        if slot.owner == "lookup" and not slot.clear:
            slot.words = self._read_bucket(slot.rows)
        elif slot.owner == "engine":
            slot.words = self._read_bucket(slot.update.rows)
            self._decide(slot.update, slot.words)
        elif slot.owner == "indirect":
            bank = field(slot.access["address"], 8, 1)
            row = field(slot.access["address"], 0, 8)
            way = field(slot.access["address"], 9, 2)
            slot.words = [(bank, way) + ecc_decode(self.memory[bank][row][way])]
            slot.stored = self.memory[bank][row][way]
        elif slot.owner == "write":
            bank, row, way = slot.update.location
            self._write_word(bank, row, way, slot.update.new_data)
        elif slot.owner == "clear":
            for bank in range(BANKS):
                for way in range(WAYS):
                    self.memory[bank][slot.row][way] = 0
            if self.clear_tunnels:
                self.tunnel[slot.row] = 0

        # retire at E5 of the write slot
        written = self.slots.get(edge - 5)
        if written is not None and written.owner == "write":
            update = written.update
            update.release = edge
            self.updates.remove(update)
            self.retired.append(update)

    def _correct_stage(self, edge):
        slot = self.slots.get(edge - 4)
        if slot is None or not hasattr(slot, "words"):
            return
        statuses = [word[2] for word in slot.words]
        slot.corrected = CORRECTED in statuses
        slot.uncorrectable = UNCORRECTABLE in statuses
        self.counters["corrected"] += int(slot.corrected)
        self.counters["uncorrectable"] += int(slot.uncorrectable)

        if slot.owner == "indirect":
            stored = slot.stored
            data = slot.words[0][3]
            read_data = data | (stored >> 120) << 120
            self._finish_indirect(OKAY, read_data, int(slot.uncorrectable) | int(slot.corrected) << 1)

    def _select_stage(self, edge):
        slot = self.slots.get(edge - 6)
        if slot is None:
            return

        if slot.owner == "engine":
            update = slot.update
            update.commit = edge
            self.cmd_status = update.sequence | update.outcome << 12 | 1 << 31
            self.counters["applied" if update.outcome <= CLEARED else "unchanged"] += 1
            if not update.changes:
                update.release = edge
                self.updates.remove(update)
                self.retired.append(update)
            return

        if slot.owner != "lookup":
            return
        key = slot.descriptor & KEY_MASK
        slot.hit, slot.data = False, 0
        slot.corrected = getattr(slot, "corrected", False)
        slot.uncorrectable = getattr(slot, "uncorrectable", False)
        if slot.clear:
            return

        found = self._first_hit(slot.words, key)
        if found is not None:
            slot.hit, slot.data = True, found[2]

        # window: E4/E5 compare and the entry committed at this lookup's own E5
        newest = None
        for update in self.updates + self.retired:
            if not update.forward or update.commit is None or not update.changes:
                continue
            if update.commit > edge - 1:
                continue
            if update.release is not None and update.release <= edge - 2:
                continue
            if update.new_data & KEY_MASK != key:
                continue
            if newest is None or update.read_slot > newest.read_slot:
                newest = update
        if newest is not None:
            slot.data = newest.new_data
            slot.hit = entry_role(slot.data) != 0

    def _tunnel_stage(self, edge):
        slot = self.slots.get(edge - 7)
        if slot is not None and slot.owner == "lookup":
            port = field(slot.descriptor, 60, 16)
            tag = field(slot.descriptor, 76, 20)
            descriptor = self.tunnel[field(slot.data, 62, 8)] if slot.hit else 0
            mismatch = slot.hit and field(slot.data, 82, 16) != port
            slot.result = make_result(slot.data, descriptor, slot.hit, mismatch,
                                      slot.corrected, slot.uncorrectable, tag)
            return

        access = self.indirect
        if access is None or not access["tunnel"] or self.clear_start is not None:
            return
        index = field(access["address"], 0, 8)
        if access["write"]:
            self.tunnel[index] = access["data"] & ((1 << 64) - 1)
            self._finish_indirect(OKAY)
        else:
            self._finish_indirect(OKAY, self.tunnel[index])

    # ------------------------------------------------------------------------
    # Helpers for testbenches
    # ------------------------------------------------------------------------
    def effect_slots(self):
        """Read slot of every update since core reset, by sequence number."""
        return {u.sequence: u.read_slot for u in self.history if u.read_slot is not None}

    def write_slots(self):
        """Write slot of every update since core reset that changed an entry."""
        return {u.sequence: u.written for u in self.history if u.written is not None}
