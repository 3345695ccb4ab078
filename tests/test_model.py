# ============================================================================
# test_model.py    Checks of the Python reference model
# ============================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import cat_model as cat  # noqa: E402


# ----------------------------------------------------------------------------
# Bench helpers
# ----------------------------------------------------------------------------
class Bench:
    def __init__(self, window_depth=8):
        self.model    = cat.CatModel(window_depth)
        self.ready    = 0
        self.commands = []
        self.lookups  = {}
        self.results  = {}

    def cycle(self, descriptor=None, rst_n=1):
        cmd_valid = int(bool(self.commands))
        cmd_data = self.commands[0] if self.commands else 0
        if cmd_valid and self.ready and rst_n:
            self.commands.pop(0)
        outputs = self.model.step(rst_n=rst_n,
                                  lkup_valid=int(descriptor is not None),
                                  lkup_desc=descriptor or 0,
                                  cmd_valid=cmd_valid,
                                  cmd_data=cmd_data)
        edge = self.model.edge
        if descriptor is not None and rst_n:
            self.lookups[edge] = descriptor
        if outputs.res_valid:
            captured = edge - cat.LATENCY
            assert captured in self.lookups
            self.results[captured] = outputs.res_data
        self.ready = outputs.cmd_ready
        return outputs

    def reset(self):
        self.cycle(rst_n=0)
        self.cycle(rst_n=0)
        while not self.ready:
            self.cycle()

    def run(self, cycles, descriptor=None, idle_every=3):
        for count in range(cycles):
            self.cycle(None if count % idle_every == 0 else descriptor)

    def drain(self):
        while self.commands or self.model.updates:
            self.cycle()
        self.run(cat.LATENCY + 2)

    def tunnel_write(self, index, descriptor):
        model = self.model
        assert model.write_register(cat.REG_IND_ADDR, index) == cat.OKAY
        model.write_register(cat.REG_IND_DATA0, descriptor & 0xFFFFFFFF)
        model.write_register(cat.REG_IND_DATA0 + 4, descriptor >> 32)
        assert model.write_register(cat.REG_IND_CTRL, 3) is None
        while model.indirect_response is None:
            self.cycle()
        assert model.indirect_response == cat.OKAY


def result_hit(result):
    return (result >> 88) & 1


def result_tunnel(result):
    return result & ((1 << 64) - 1)


def result_role(result):
    return (result >> 86) & 3


def shared_row_keys(count, seed0=cat.SEED0_RESET, seed1=cat.SEED1_RESET):
    """Keys that hash to the same row in both banks."""
    generator = random.Random(7)
    kernel = []
    seen = {}
    while len(kernel) < count:
        key = generator.getrandbits(60)
        image = cat.rows_of(key, 0, 0)
        if image in seen and seen[image] != key:
            kernel.append(seen[image] ^ key)
        seen[image] = key
    base = generator.getrandbits(60)
    keys = [base] + [base ^ difference for difference in kernel[:count - 1]]
    rows = {cat.rows_of(key, seed0, seed1) for key in keys}
    assert len(rows) == 1 and len(set(keys)) == count
    return keys


# ----------------------------------------------------------------------------
# CRC-8 row hash
# ----------------------------------------------------------------------------
def crc8_serial(key, seed, poly):
    crc = seed
    for index in range(59, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((key >> index) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


@pytest.mark.parametrize("poly", [cat.POLY_BANK0, cat.POLY_BANK1])
def test_crc_table_matches_serial(poly):
    generator = random.Random(poly)
    keys = [0, cat.KEY_MASK, 1, 1 << 59, 0x123456789ABCDEF]
    keys += [generator.getrandbits(60) for _ in range(500)]
    for key in keys:
        for seed in (0x00, 0xFF, cat.SEED0_RESET, cat.SEED1_RESET, generator.getrandbits(8)):
            assert cat.crc8(key, seed, poly) == crc8_serial(key, seed, poly)


# ----------------------------------------------------------------------------
# SEC-DED
# ----------------------------------------------------------------------------
WORDS = [0, cat.DATA_MASK, 0x5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A,
         cat.make_entry(0x0A1B2C3D4E5F6, 2, tunnel=5, egress_vlan=100, policy=3, age=40)]


def test_zero_data_has_zero_check_bits():
    assert cat.ecc_encode(0) == 0


@pytest.mark.parametrize("data", WORDS)
def test_single_errors_corrected(data):
    word = cat.ecc_encode(data)
    assert cat.ecc_decode(word) == (cat.CLEAN, data)
    for position in range(128):
        assert cat.ecc_decode(word ^ (1 << position)) == (cat.CORRECTED, data)


@pytest.mark.parametrize("data", WORDS)
def test_double_errors_detected(data):
    word = cat.ecc_encode(data)
    for first in range(128):
        for distance in (1, 2, 7, 64, 127):
            second = (first + distance) % 128
            status, _ = cat.ecc_decode(word ^ (1 << first) ^ (1 << second))
            assert status == cat.UNCORRECTABLE


# ----------------------------------------------------------------------------
# Roam with effect points
# ----------------------------------------------------------------------------
def test_insert_roam_delete_effect_points():
    bench = Bench()
    bench.reset()
    bench.tunnel_write(5, 0x5555_0000_0000_0005)
    bench.tunnel_write(2, 0x2222_0000_0000_0002)

    key = 0x0123_4567_89AB_CDE
    descriptor = cat.make_descriptor(key, port=9, tag=0x1234)
    anchor = cat.make_entry(key, 2, tunnel=5, egress_vlan=10, home_port=9, policy=1, age=100)
    foreign = cat.make_entry(key, 3, tunnel=2, home_port=9)
    bench.commands = [cat.make_command(cat.OP_INSERT, anchor, sequence=1),
                      cat.make_command(cat.OP_REROLE, foreign, sequence=2),
                      cat.make_command(cat.OP_DELETE, key, sequence=3)]
    for _ in range(60):
        bench.cycle(descriptor)
        bench.cycle(descriptor)
        bench.cycle()
    bench.drain()

    effects = bench.model.effect_slots()
    assert sorted(effects) == [1, 2, 3]
    for captured, result in bench.results.items():
        assert captured not in effects.values()
        assert (result >> 92) == 0x1234
        if captured < effects[1] or captured > effects[3]:
            assert not result_hit(result)
        elif captured < effects[2]:
            assert result_hit(result) and result_role(result) == 2
            assert result_tunnel(result) == 0x5555_0000_0000_0005
        else:
            assert result_hit(result) and result_role(result) == 3
            assert result_tunnel(result) == 0x2222_0000_0000_0002

    # lookups run through the roam from its read to past its retirement
    roam_read, roam_write = effects[2], bench.model.write_slots()[2]
    assert roam_write >= roam_read + 5
    covered = [edge for edge in bench.results if roam_read - 1 <= edge <= roam_write + 6]
    assert len(covered) >= 8
    assert len(bench.results) == len(bench.lookups)

    status, _ = bench.model.read_register(cat.REG_CMD_STATUS)
    assert status == 3 | cat.DELETED << 12 | 1 << 31
    assert bench.model.read_register(cat.REG_CNT_APPLIED)[0] == 3


# ----------------------------------------------------------------------------
# Full bucket
# ----------------------------------------------------------------------------
def test_full_bucket_releases_its_window_entry():
    depth = 4
    bench = Bench(window_depth=depth)
    bench.reset()
    keys = shared_row_keys(9)

    for sequence, key in enumerate(keys[:8], start=1):
        bench.commands.append(cat.make_command(cat.OP_INSERT, cat.make_entry(key, 1), sequence=sequence))
    bench.drain()
    status, _ = bench.model.read_register(cat.REG_CMD_STATUS)
    assert status == 8 | cat.INSERTED << 12 | 1 << 31

    extra = keys[8]
    for sequence in range(9, 9 + depth + 1):
        bench.commands.append(cat.make_command(cat.OP_INSERT, cat.make_entry(extra, 1), sequence=sequence))
    bench.drain()
    status, _ = bench.model.read_register(cat.REG_CMD_STATUS)
    assert status == (8 + depth + 1) | cat.TABLE_FULL << 12 | 1 << 31
    assert bench.model.read_register(cat.REG_CNT_UNCHANGED)[0] == depth + 1

    bench.commands.append(cat.make_command(cat.OP_DELETE, keys[0], sequence=20))
    bench.commands.append(cat.make_command(cat.OP_INSERT, cat.make_entry(extra, 1), sequence=21))
    bench.drain()
    status, _ = bench.model.read_register(cat.REG_CMD_STATUS)
    assert status == 21 | cat.INSERTED << 12 | 1 << 31

    bench.results.clear()
    for key in keys:
        bench.cycle(cat.make_descriptor(key))
    bench.run(cat.LATENCY + 1)
    hits = [result_hit(bench.results[edge]) for edge in sorted(bench.results)]
    assert hits == [0] + [1] * 8


# ----------------------------------------------------------------------------
# Clear location of a stale key
# ----------------------------------------------------------------------------
def test_clear_of_stale_way_keeps_valid_copy_visible():
    bench = Bench()
    bench.reset()
    first, second, key = shared_row_keys(3)

    # key lands in way 2 and is deleted there, then returns in way 0
    for sequence, image in enumerate([first, second, key], start=1):
        bench.commands.append(cat.make_command(cat.OP_INSERT, cat.make_entry(image, 1), sequence=sequence))
    for sequence, image in enumerate([key, first, second], start=4):
        bench.commands.append(cat.make_command(cat.OP_DELETE, image, sequence=sequence))
    bench.commands.append(cat.make_command(cat.OP_INSERT, cat.make_entry(key, 2), sequence=7))
    bench.drain()

    row = cat.rows_of(key, cat.SEED0_RESET, cat.SEED1_RESET)[0]
    assert cat.ecc_decode(bench.model.memory[0][row][0])[1] & cat.KEY_MASK == key
    assert cat.ecc_decode(bench.model.memory[0][row][2])[1] & cat.KEY_MASK == key

    bench.results.clear()
    bench.commands.append(cat.make_command(cat.OP_CLEAR, bank=0, row=row, way=2, sequence=8))
    bench.run(40, cat.make_descriptor(key))
    bench.drain()
    assert bench.results
    assert all(result_hit(result) and result_role(result) == 2 for result in bench.results.values())


def test_write_waits_for_access_met_by_axi_reset():
    bench = Bench()
    bench.reset()
    model = bench.model
    descriptor = 0x0707_7070_7777_0007
    key = cat.make_descriptor(0x123456789)
    for _ in range(cat.LATENCY):
        bench.cycle(key)
    model.write_register(cat.REG_IND_ADDR, 7)
    model.write_register(cat.REG_IND_DATA0, descriptor & 0xFFFFFFFF)
    model.write_register(cat.REG_IND_DATA0 + 4, descriptor >> 32)
    assert model.write_register(cat.REG_IND_CTRL, 3) is None

    # Lookups in every slot hold the tunnel write in the core through the reset
    bench.cycle(key)
    model.axi_reset()
    for _ in range(20):
        bench.cycle(key)
        assert model.write_register(cat.REG_IND_CTRL, 2) is None
    assert model.tunnel[7] == 0

    while model.indirect is not None:
        bench.cycle()
    assert model.tunnel[7] == descriptor
    assert model.indirect_response is None
    assert model.write_register(cat.REG_IND_CTRL, 2) is None
    while model.indirect_response is None:
        bench.cycle()
    assert model.indirect_response == cat.OKAY
    assert model.ind_data[:2] == [0, 0]
