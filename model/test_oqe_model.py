import random
import re
from pathlib import Path

import pytest

import oqe_model as m


def settings_with(**values):
    settings = m.Settings()
    for name, value in values.items():
        if name == "matrix":
            settings.matrix = list(value)
        else:
            setattr(settings, name, value)
    return settings


def matrix_translate(dx, dy, dz=0):
    matrix = list(m.IDENTITY)
    matrix[3], matrix[7], matrix[11] = dx, dy, dz
    return matrix


def surface_from(resolve_blocks, settings):
    resolve = m.ResolveSurface()
    for (bx, by), depths in resolve_blocks.items():
        resolve.write_block(bx, by, depths)
    return m.run_pass(resolve, settings)


# ORGANIZATION
def test_block_owner_and_location():
    assert m.slice_of_block(0, 0) == 0
    assert m.slice_of_block(1, 0) == 1
    assert m.slice_of_block(0, 1) == 2
    assert m.slice_of_block(31, 15) == 3
    assert m.local_index(31, 15) == 127
    assert m.local_index(6, 3) == (1 << 4) | 3
    assert m.sram_location(6, 3) == (1, (1 << 3) | 1)
    for bx in range(32):
        for by in range(16):
            s = m.slice_of_block(bx, by)
            assert m.block_of_local(s, m.local_index(bx, by)) == (bx, by)


def test_neighbouring_local_columns_use_both_srams():
    for c in range(15):
        bx = 2 * c
        assert m.sram_location(bx, 0)[0] != m.sram_location(bx + 2, 0)[0]


def test_records_round_trip():
    q = m.Query(0xBEEF, 127, 63, 5, 0, 4095)
    assert m.Query.decode(q.encode()) == q
    assert q.encode() >> 38 == 0xBEEF
    value = m.encode_depth_block(31, 15, list(range(16)))
    assert value >> 197 == 15
    assert (value >> 192) & 31 == 31
    assert m.decode_depth_block(value) == (31, 15, list(range(16)))
    assert m.decode_result(m.encode_result(7, 8192)) == (7, 8192)
    update = m.Update(2, 100, -1, 7, 0b1010, 4094)
    assert m.Update.decode(update.encode(), 2) == update
    assert m.Update(0, 0, 0, 0, 0, 0, True).encode() == 1 << 31


# SETTINGS
def test_register_map_reset_values_and_masks():
    engine = m.Engine()
    assert engine.read_register(0x00) == 0x1000
    assert engine.read_register(0x05) == 0x1000
    assert engine.read_register(0x0A) == 0x1000
    assert engine.read_register(0x03) == 0
    assert engine.read_register(0x0D) == 128
    assert engine.read_register(0x0E) == 64
    engine.write_register(0x0D, 0xFF50)
    engine.write_register(0x0E, 0xFFC1)
    engine.write_register(0x0C, 0x8001)
    assert engine.read_register(0x0D) == 0x50
    assert engine.read_register(0x0E) == 0x41
    assert engine.working.bias == -32767
    assert engine.read_register(0x0C) == 0x8001
    assert engine.read_register(0x0F, 0x1234) == 0x1234
    assert engine.read_register(0x80, 0xABCD) == 0xABCD
    engine.write_register(0x10, 0xFFFF)
    assert engine.read_register(0x10) == 0


# REPROJECTION
def test_identity_maps_every_tile_onto_itself():
    settings = m.Settings()
    for tx, ty, d in ((0, 0, 0), (5, 9, 1234), (127, 63, 4094)):
        assert m.transform_tile(settings, tx, ty, d) == (2 * tx, 2 * ty, d)
        updates = m.tile_updates(settings, tx, ty, d)
        assert len(updates) == 1
        update = updates[0]
        assert update.mask == 0xF
        assert update.depth == d
        bx, by = tx >> 2, ty >> 2
        assert update.destination == m.slice_of_block(bx, by)
        assert update.index == m.local_index(bx, by)
        assert (update.ox, update.oy) == (2 * (tx & 3), 2 * (ty & 3))


def test_far_tile_is_skipped():
    assert m.transform_tile(m.Settings(), 3, 3, 4095) is None
    assert m.tile_updates(m.Settings(), 3, 3, 4095) == []


def test_translation_by_whole_quadrants():
    settings = settings_with(matrix=matrix_translate(24, -8))
    assert m.transform_tile(settings, 2, 2, 100) == (7, 3, 100)


@pytest.mark.parametrize("dx, expected", [
    (4, 1),      # half a quadrant is a tie, rounded upward
    (3, 0),
    (5, 1),
    (-4, 0),     # -0.5 quadrant rounds up to 0
    (-5, -1),
    (-12, -1),   # -1.5 rounds up to -1
    (-13, -2),
])
def test_quadrant_rounding_ties_upward(dx, expected):
    settings = settings_with(matrix=matrix_translate(dx, 0))
    assert m.transform_tile(settings, 0, 0, 10)[0] == expected


def test_fractional_coefficient_rounds_depth_toward_far():
    settings = settings_with(matrix=[0x1000, 0, 0, 0, 0, 0x1000, 0, 0,
                                     0, 0, 0x1001, 0])
    # Z = 4097 * d, so z = d + ceil(d / 4096)
    assert m.transform_tile(settings, 0, 0, 0)[2] == 0
    assert m.transform_tile(settings, 0, 0, 1)[2] == 2
    assert m.transform_tile(settings, 0, 0, 4094)[2] == 4095
    settings.matrix[10] = 0x0800
    assert m.transform_tile(settings, 0, 0, 3)[2] == 2
    assert m.transform_tile(settings, 0, 0, 4)[2] == 2


def test_depth_bias_and_clamp():
    settings = settings_with(bias=-100)
    assert m.transform_tile(settings, 0, 0, 50)[2] == 0
    assert m.transform_tile(settings, 0, 0, 150)[2] == 50
    settings.bias = 100
    assert m.transform_tile(settings, 0, 0, 4050)[2] == 4095
    settings = settings_with(matrix=matrix_translate(0, 0, -5000))
    assert m.transform_tile(settings, 0, 0, 4000)[2] == 0
    settings = settings_with(matrix=matrix_translate(0, 0, 30000))
    assert m.transform_tile(settings, 0, 0, 10)[2] == 4095


def test_tile_at_depth_4094_and_4095():
    surface = surface_from({(0, 0): [4094] + [4095] * 15}, m.Settings())
    assert surface.tile_depth(0, 0) == 4094
    assert surface.tile_depth(1, 0) == 4095
    assert surface.tile_word(1, 0) == (0, 0)


def test_corner_at_block_edge_splits_into_four_updates():
    # Tile (3, 3) moved by one quadrant right and down straddles four blocks
    settings = settings_with(matrix=matrix_translate(8, 8))
    updates = m.tile_updates(settings, 3, 3, 700)
    assert [(u.destination, u.index) for u in updates] == [
        (0, m.local_index(0, 0)), (1, m.local_index(1, 0)),
        (2, m.local_index(0, 1)), (3, m.local_index(1, 1))]
    assert [(u.ox, u.oy, u.mask) for u in updates] == [
        (7, 7, 0b0001), (-1, 7, 0b0010), (7, -1, 0b0100), (-1, -1, 0b1000)]


def test_two_block_split():
    settings = settings_with(matrix=matrix_translate(8, 0))
    updates = m.tile_updates(settings, 3, 0, 9)
    assert [(u.ox, u.oy, u.mask) for u in updates] == [
        (7, 0, 0b0101), (-1, 0, 0b1010)]


def test_off_screen_quadrants_are_dropped():
    left = settings_with(matrix=matrix_translate(-8, -8))
    updates = m.tile_updates(left, 0, 0, 5)
    assert [(u.index, u.ox, u.oy, u.mask) for u in updates] == [(0, -1, -1, 0b1000)]
    assert m.tile_updates(settings_with(matrix=matrix_translate(-16, 0)), 0, 0, 5) == []
    right = settings_with(width=10, height=5)
    assert m.tile_updates(right, 9, 4, 1)[0].mask == 0xF
    shifted = settings_with(matrix=matrix_translate(8, 8), width=10, height=5)
    updates = m.tile_updates(shifted, 9, 4, 1)
    assert [(u.ox, u.oy, u.mask) for u in updates] == [(3, 1, 0b0001)]
    edge = settings_with(matrix=matrix_translate(8, 0))
    assert m.tile_updates(edge, 127, 0, 1)[0].mask == 0b0101


def test_scaled_corner_position():
    # Half scale in x: tile 10 lands with its corner at pixel 80, quadrant 10
    settings = settings_with(matrix=[0x0800, 0, 0, 0, 0, 0x1000, 0, 0,
                                     0, 0, 0x1000, 0])
    assert m.transform_tile(settings, 10, 0, 7) == (10, 0, 7)
    assert m.transform_tile(settings, 11, 0, 7) == (11, 0, 7)
    settings.matrix[1] = 0x0100
    # X = 2048*px + 256*py: tile (1, 3) gives 32768 + 12288 = 45056, qx = 1
    assert m.transform_tile(settings, 1, 3, 7)[0] == 1


def test_merge_is_max_and_or():
    resolve = m.ResolveSurface()
    resolve.write_block(0, 0, [100] + [4095] * 15)
    resolve.write_block(2, 0, [4095] * 16)
    surface = m.run_pass(resolve, m.Settings())
    assert surface.tile_depth(0, 0) == 100
    # A second tile half on top of tile 0, deeper
    settings = settings_with(matrix=matrix_translate(8, 0))
    updates = m.tile_updates(settings, 0, 0, 300)
    for update in updates:
        surface.merge(update)
    assert surface.tile_word(0, 0) == (300, 0xF)
    assert surface.tile_word(1, 0) == (300, 0b0101)
    assert surface.tile_depth(1, 0) == 4095
    assert surface.cleared[m.block_number(2, 0)]


def test_merge_order_is_free():
    rng = random.Random(5)
    settings = settings_with(matrix=[0x1100, 0x0040, 3, 5, -0x0030, 0x0F00, -2, -9,
                                     11, -7, 0x1100, -30], bias=17)
    resolve = m.ResolveSurface()
    for _ in range(20):
        resolve.write_block(rng.randrange(8), rng.randrange(4),
                            [rng.randrange(4096) for _ in range(16)])
    streams = resolve.updates(settings)
    updates = [u for stream in streams for u in stream]
    forward = m.QuerySurface()
    for update in updates:
        forward.merge(update)
    rng.shuffle(updates)
    shuffled = m.QuerySurface()
    for update in updates:
        shuffled.merge(update)
    assert forward.depth == shuffled.depth
    assert forward.coverage == shuffled.coverage
    assert forward.cleared == shuffled.cleared


# WRITTEN BITS
def test_first_block_after_a_pass_clears_written_bits():
    resolve = m.ResolveSurface()
    resolve.write_block(0, 0, [10] * 16)
    resolve.write_block(1, 0, [20] * 16)
    first = m.run_pass(resolve, m.Settings())
    assert first.tile_depth(4, 0) == 20
    second = m.run_pass(resolve, m.Settings())
    assert second.tile_depth(4, 0) == 20
    resolve.write_block(0, 0, [30] * 16)
    assert resolve.written[m.block_number(0, 0)]
    assert not resolve.written[m.block_number(1, 0)]
    third = m.run_pass(resolve, m.Settings())
    assert third.tile_depth(0, 0) == 30
    assert third.tile_depth(4, 0) == 4095


def test_later_block_to_one_address_is_kept():
    resolve = m.ResolveSurface()
    resolve.write_block(3, 3, [10] * 16)
    resolve.write_block(3, 3, [40] * 16)
    assert m.run_pass(resolve, m.Settings()).tile_depth(12, 12) == 40


# QUERY COMPARE
def test_query_before_any_pass_passes_every_on_screen_tile():
    surface = m.QuerySurface()
    settings = m.Settings()
    assert m.query_count(surface, settings, m.Query(1, 0, 0, 127, 63, 4095)) == 8192
    assert m.slice_counts(surface, settings, m.Query(1, 0, 0, 127, 63, 0)) == [2048] * 4
    settings.width, settings.height = 80, 45
    assert m.query_count(surface, settings, m.Query(1, 0, 0, 127, 63, 4095)) == 80 * 45
    settings.width = 0
    assert m.query_count(surface, settings, m.Query(1, 0, 0, 127, 63, 0)) == 0


def test_empty_rectangle_gives_zero():
    surface = m.QuerySurface()
    assert m.query_count(surface, m.Settings(), m.Query(1, 5, 0, 4, 3, 0)) == 0
    assert m.query_count(surface, m.Settings(), m.Query(1, 0, 6, 4, 5, 0)) == 0


def test_compare_is_nearest_depth_at_most_tile_depth():
    surface = surface_from({(0, 0): [1000] * 16}, m.Settings())
    settings = m.Settings()
    assert m.query_count(surface, settings, m.Query(1, 0, 0, 0, 0, 1000)) == 1
    assert m.query_count(surface, settings, m.Query(1, 0, 0, 0, 0, 1001)) == 0
    assert m.query_count(surface, settings, m.Query(1, 0, 0, 4, 0, 1001)) == 1


# ROWS AND STEPS
@pytest.mark.parametrize("rect, expected", [
    ((0, 0, 127, 63), {32: (8, 8, 64), 20: (8, 13, 104), 16: (8, 16, 128)}),
    ((3, 0, 11, 4), {32: (1, 1, 1), 20: (1, 1, 1), 16: (1, 2, 2)}),
    ((5, 5, 5, 5), {32: (1, 1, 1), 20: (1, 1, 1), 16: (1, 1, 1)}),
    ((0, 0, 8, 4), {32: (1, 1, 1), 20: (1, 1, 1), 16: (1, 2, 2)}),
    ((0, 0, 15, 7), {32: (1, 1, 1), 20: (1, 2, 2), 16: (1, 2, 2)}),
    ((0, 0, 16, 8), {32: (2, 2, 4), 20: (2, 2, 4), 16: (2, 3, 6)}),
    ((6, 3, 6, 4), {32: (1, 1, 1), 20: (1, 1, 1), 16: (1, 1, 1)}),
    ((4, 0, 7, 12), {32: (2, 1, 2), 20: (2, 1, 2), 16: (2, 1, 2)}),
    ((9, 2, 3, 8), {32: (0, 0, 1), 20: (0, 0, 1), 16: (0, 0, 1)}),
])
def test_rows_and_steps(rect, expected):
    for compare_tiles, value in expected.items():
        assert m.rows_steps(*rect, compare_tiles) == value


def test_objects_within_128x64_pixels_take_one_cycle_from_20():
    for x0 in range(0, 120):
        for y0 in range(0, 60, 3):
            for compare_tiles in (20, 32):
                assert m.rows_steps(x0, y0, x0 + 8, y0 + 4, compare_tiles)[2] == 1
            assert m.rows_steps(x0, y0, x0 + 8, y0 + 4, 16)[2] <= 2


def test_package_builds_32_compare_tiles():
    package = (Path(__file__).resolve().parents[1] / "rtl" / "oqe_pkg.sv").read_text()
    built = int(re.search(r"localparam int COMPARE_TILES = (\d+);", package).group(1))
    assert built == 32
    assert m.rows_steps(0, 0, 127, 63, built) == (8, 8, 64)
    assert m.rows_steps(0, 0, 15, 7, built)[2] == 1


def random_surface(rng):
    settings = settings_with(matrix=[0x1040, -0x0020, 2, 3, 0x0018, 0x0FC0, -1, 5,
                                     4, -3, 0x1010, 7], bias=9)
    resolve = m.ResolveSurface()
    for _ in range(120):
        resolve.write_block(rng.randrange(32), rng.randrange(16),
                            [rng.choice((4095, rng.randrange(4096)))
                             for _ in range(16)])
    return m.run_pass(resolve, settings)


@pytest.mark.parametrize("compare_tiles", m.COMPARE_TILES_VALUES)
def test_slice_iteration_matches_direct_count(compare_tiles):
    rng = random.Random(compare_tiles)
    surface = random_surface(rng)
    settings = settings_with(width=rng.choice((128, 100, 80)),
                             height=rng.choice((64, 45)))
    for _ in range(150):
        x0, x1 = sorted(rng.randrange(128) for _ in range(2))
        y0, y1 = sorted(rng.randrange(64) for _ in range(2))
        if rng.random() < 0.5:
            x1 = min(127, x0 + rng.randrange(9))
            y1 = min(63, y0 + rng.randrange(5))
        query = m.Query(1, x0, y0, x1, y1, rng.randrange(4096))
        rows, steps, cycles = m.rows_steps(x0, y0, x1, y1, compare_tiles)
        direct = m.slice_counts(surface, settings, query)
        for slice_id in range(4):
            count, trace = m.iterate_slice(surface, settings, query, slice_id,
                                           compare_tiles)
            assert count == direct[slice_id]
            assert len(trace) <= cycles
            for _, _, blocks, tiles in trace:
                assert tiles <= compare_tiles
                assert len(blocks) <= 2
                if len(blocks) == 2:
                    assert blocks[1] == blocks[0] + 1


# FRAME START SEQUENCE
def test_queries_before_and_after_a_frame_start():
    engine = m.Engine()
    engine.depth_block(0, 0, [200] * 16)
    old = engine.query(m.Query(1, 0, 0, 3, 3, 300))
    assert m.decode_result(old) == (1, 16)
    assert engine.frame_start()
    assert engine.acknowledge()
    assert engine.status() & 0xFF == 1
    assert not engine.ports_open
    engine.finish_pass()
    assert engine.ports_open
    new = engine.query(m.Query(2, 0, 0, 3, 3, 300))
    assert m.decode_result(new) == (2, 0)


def test_second_frame_start_while_hold_set_frozen_is_dropped():
    engine = m.Engine()
    assert engine.frame_start()
    assert engine.status() >> 12 & 1 == 1
    assert not engine.frame_start()
    assert engine.status() >> 8 & 0xF == 1
    engine.acknowledge()
    engine.finish_pass()
    assert engine.status() == 0x101


def test_frame_start_during_a_pass_runs_pending_pass_with_newer_view():
    engine = m.Engine()
    engine.depth_block(0, 0, [200] * 16)
    assert engine.frame_start()
    engine.acknowledge()
    engine.write_register(0x03, 16)
    assert engine.frame_start()
    engine.finish_pass()
    assert not engine.ports_open
    assert engine.status() & 0xFF == 2
    engine.finish_pass()
    assert engine.ports_open
    # Same resolve depth, moved one tile to the right
    assert engine.surface.tile_depth(1, 0) == 200
    assert engine.surface.tile_depth(0, 0) == 4095


def test_setting_written_before_frame_start_is_in_its_hold_set():
    engine = m.Engine()
    engine.depth_block(0, 0, [200] * 16)
    engine.write_register(0x0C, 50)
    engine.frame_start()
    engine.write_register(0x0C, 999)
    engine.acknowledge()
    engine.finish_pass()
    assert engine.surface.tile_depth(0, 0) == 250
    assert engine.read_register(0x0C) == 999


def test_core_reset_keeps_core_settings_and_clears_surfaces():
    engine = m.Engine()
    engine.write_register(0x0D, 40)
    engine.depth_block(0, 0, [200] * 16)
    engine.pass_frame()
    engine.core_reset()
    assert engine.core.width == 40
    assert engine.query(m.Query(1, 0, 0, 127, 63, 4095)) == m.encode_result(1, 40 * 64)
    engine.pass_frame()
    assert engine.query(m.Query(1, 0, 0, 3, 3, 4095)) == m.encode_result(1, 16)


def test_ring_reset_returns_settings_and_counters():
    engine = m.Engine()
    engine.write_register(0x0C, 5)
    engine.pass_frame()
    engine.frame_start()
    engine.ring_reset()
    assert engine.status() == 0
    assert engine.read_register(0x0C) == 0
    assert not engine.acknowledge()
    assert engine.ports_open


# GENERATED CASES
def test_committed_cases_are_current():
    import os
    import make_cases
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name, lines in make_cases.reprojection_case(2024).items():
        with open(os.path.join(folder, name)) as handle:
            assert handle.read() == make_cases.HEADER + "\n".join(lines) + "\n", name
