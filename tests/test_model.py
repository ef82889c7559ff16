import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import straw_model as model


def linear_drift_config():
    cfg = model.Config()
    cfg.drift = [(32 * segment, 32) for segment in range(32)]
    return cfg


def view_hits(slot, view, position, plane=0):
    # two hits of one staggered pair whose radii place the track exactly at position
    base = position + 4480 - 17 * plane
    straw, offset = divmod(base, 35)
    assert 15 <= offset <= 20
    straw_pair = straw // 2
    if straw % 2 == 0:
        even, odd = straw_pair, straw_pair
        radius_even = offset * 50
        radius_odd = (35 - offset) * 50
    else:
        even, odd = straw_pair + 1, straw_pair
        radius_odd = offset * 50
        radius_even = (35 - offset) * 50
    return [
        model.hit_word(slot, view, 2 * plane, even, 4 * radius_even),
        model.hit_word(slot, view, 2 * plane + 1, odd, 4 * radius_odd),
    ]


def track_words(slot, x, y):
    return view_hits(slot, model.VIEW_X, x) + view_hits(slot, model.VIEW_Y, y)


# drift conversion

def test_drift_radius_interpolates_and_truncates():
    cfg = model.Config()
    cfg.drift[5] = (100, 300)
    # segment 5, fraction 100: 300 * 100 = 30000, 30000 / 128 = 234.375 -> 234
    assert model.drift_radius(cfg, (5 << 7) | 100) == 334
    assert model.drift_radius(cfg, 5 << 7) == 100


def test_drift_radius_saturates_at_1023():
    cfg = model.Config()
    cfg.drift[31] = (1000, 1023)
    # 1023 * 127 = 129921, / 128 -> 1015, 1000 + 1015 = 2015 -> 1023
    assert model.drift_radius(cfg, 4095) == 1023
    cfg.drift[31] = (1000, 2944 // 127)
    # 23 * 127 = 2921 -> 22, 1022
    assert model.drift_radius(cfg, 4095) == 1022


# wire positions and pairing

def test_wire_position_corners():
    assert model.wire_position(0, 0) == -4480
    assert model.wire_position(64, 0) == 0
    assert model.wire_position(64, 1) == 35
    assert model.wire_position(64, 2) == 17
    assert model.wire_position(64, 3) == 52
    assert model.wire_position(127, 3) == 4462


def entry(slot=2, view=0, layer=0, straw=10, radius=875):
    return model.WindowEntry(slot, view, layer, straw, radius)


def test_pair_match_rules():
    cfg = model.Config()
    even = entry(layer=0, straw=10)
    assert model.pair_match(cfg, entry(layer=1, straw=10), even)
    assert model.pair_match(cfg, entry(layer=1, straw=9), even)
    assert not model.pair_match(cfg, entry(layer=1, straw=11), even)
    assert not model.pair_match(cfg, entry(layer=0, straw=10), even)
    assert not model.pair_match(cfg, entry(layer=3, straw=10), even)
    assert not model.pair_match(cfg, entry(layer=1, straw=10, view=1), even)
    assert not model.pair_match(cfg, entry(layer=1, straw=10, slot=3), even)
    assert not model.pair_match(cfg, entry(layer=1, straw=10), None)
    assert model.pair_match(cfg, entry(layer=3, straw=10), entry(layer=2, straw=10))


def test_pair_sum_tolerance_is_inclusive():
    cfg = model.Config()
    even = entry(layer=0, radius=900)
    assert model.pair_match(cfg, entry(layer=1, radius=1750 + 100 - 900), even)
    assert not model.pair_match(cfg, entry(layer=1, radius=1750 + 101 - 900), even)
    assert model.pair_match(cfg, entry(layer=1, radius=1750 - 100 - 900), even)
    assert not model.pair_match(cfg, entry(layer=1, radius=1750 - 101 - 900), even)


def test_window_takes_newest_match_and_forgets_after_depth():
    cfg = model.Config()
    window = model.HitWindow(cfg)
    assert window.step(entry(layer=0, straw=10, radius=800)) is None
    assert window.step(entry(layer=0, straw=11, radius=800)) is None
    pair = window.step(entry(layer=1, straw=10, radius=950))
    # newest match is straw 11 (even straw = odd straw + 1), wire 70*11 - 4480 = -3710
    assert pair == model.Pair(2, 0, 0, 700 - 4480 + 35, 770 - 4480, 950)
    window = model.HitWindow(cfg)
    window.step(entry(layer=0, straw=10, radius=800))
    for _ in range(model.WINDOW_DEPTH - 1):
        window.step(entry(view=3))
    assert window.step(entry(layer=1, straw=10, radius=950)) is not None
    window = model.HitWindow(cfg)
    window.step(entry(layer=0, straw=10, radius=800))
    for _ in range(model.WINDOW_DEPTH):
        window.step(entry(view=3))
    assert window.step(entry(layer=1, straw=10, radius=950)) is None


# point building

def test_pair_coordinate_moves_towards_partner_wire():
    # 850 * 41 = 34850, / 2048 = 17.02 -> 17
    assert model.pair_coordinate(model.Pair(0, 0, 0, 0, 35, 850)) == 17
    assert model.pair_coordinate(model.Pair(0, 0, 0, 0, -35, 850)) == -17
    # 1023 * 41 = 41943, / 2048 = 20.48 -> 20
    assert model.pair_coordinate(model.Pair(0, 0, 0, 4462, 4497, 1023)) == 4482
    # 49 * 41 = 2009 is below 2048, 50 * 41 = 2050 is above
    assert model.pair_coordinate(model.Pair(0, 0, 0, 0, 35, 49)) == 0
    assert model.pair_coordinate(model.Pair(0, 0, 0, 0, 35, 50)) == 1


def test_uv_rotation_floors_and_saturates():
    # (100 - 40) * 181 = 10860 -> 42.42 -> 42, (100 + 40) * 181 = 25340 -> 98.98 -> 98
    assert model.rotate_uv(100, 40) == (42, 98)
    # -181 / 256 = -0.707 floors to -1
    assert model.rotate_uv(0, 1) == (-1, 0)
    # 16383 * 181 / 256 = 11583 -> 8191, -1 * 181 / 256 -> -1
    assert model.rotate_uv(8191, -8192) == (8191, -1)
    assert model.rotate_uv(-8192, 8191) == (-8192, -1)


def test_point_builder_pairs_views_in_any_order():
    builder = model.PointBuilder()
    x_pair = model.Pair(4, model.VIEW_X, 0, 0, 35, 850)
    u_pair = model.Pair(4, model.VIEW_U, 0, 100, 135, 850)
    y_pair = model.Pair(4, model.VIEW_Y, 0, 200, 165, 850)
    v_pair = model.Pair(4, model.VIEW_V, 0, 40, 5, 850)
    assert builder.step(x_pair) is None
    assert builder.step(u_pair) is None
    assert builder.step(y_pair) == model.Point(17, 183, 4)
    # u = 117, v = 23: (94 * 181) / 256 = 66.46 -> 66, (140 * 181) / 256 = 98.98 -> 98
    assert builder.step(v_pair) == model.Point(66, 98, 4)
    second_x = model.Pair(4, model.VIEW_X, 0, 70, 35, 850)
    assert builder.step(second_x) == model.Point(53, 183, 4)
    assert builder.step(model.End(4)) is None
    assert builder.step(y_pair) is None


def test_point_word_layout():
    point = model.Point(-1, 2, 9)
    assert point.word == (0x3FFF << 18) | (2 << 4) | 9
    assert model.Point.decode(point.word) == point


# lanes

def test_lane_counts_malformed_stale_and_later_words():
    cfg = linear_drift_config()
    lane = model.Lane(cfg, start_slot=5)
    assert lane.step(model.hit_word(5, 0, 0, 10, 100, reserved=1)) == []
    assert lane.errors == 1
    assert lane.step(model.trailer_word(4)) == []
    assert lane.errors == 2
    items = lane.step(model.hit_word(8, 0, 0, 10, 100))
    assert items == [model.End(5), model.End(6), model.End(7)]
    assert lane.errors == 3
    assert lane.step(model.trailer_word(10)) == [model.End(8), model.End(9), model.End(10)]
    assert lane.errors == 4
    assert lane.open_slot == 11
    # d = 8 is stale, d = 7 is later
    assert lane.step(model.trailer_word(3)) == []
    assert lane.errors == 5
    assert len(lane.step(model.trailer_word(2))) == 8


def test_lane_error_counter_saturates_at_255():
    lane = model.Lane(model.Config(), start_slot=0)
    for _ in range(300):
        lane.step(model.hit_word(0, 0, 0, 0, 0, reserved=15))
    assert lane.errors == 255


def test_lane_makes_point_from_two_views():
    cfg = linear_drift_config()
    lane = model.Lane(cfg, start_slot=3)
    x = 70 * 60 + 17 - 4480
    y = 70 * 50 + 52 - 4480
    items = []
    for word in track_words(3, x, y) + [model.trailer_word(3)]:
        items.extend(lane.step(word))
    assert items == [model.Point(-263, -928, 3), model.End(3)]
    assert (x, y) == (-263, -928)
    assert lane.errors == 0


def test_lane_window_forgets_entries_at_slot_end():
    cfg = linear_drift_config()
    lane = model.Lane(cfg, start_slot=3)
    # even straw 10 in slot 3, then sixteen empty slots, then its odd partner in slot 3 again; radii of
    # 875 each sum to PAIR_SUM, so only the clear at the slot end keeps them apart
    assert lane.step(model.hit_word(3, 0, 0, 10, 3500)) == []
    for slot in range(3, 19):
        assert lane.step(model.trailer_word(slot % 16)) == [model.End(slot % 16)]
    assert lane.open_slot == 3
    assert lane.window.step(model.WindowEntry(3, 0, 1, 10, 875)) is None
    control = model.HitWindow(cfg)
    control.step(model.WindowEntry(3, 0, 0, 10, 875))
    assert control.step(model.WindowEntry(3, 0, 1, 10, 875)) is not None


@pytest.mark.xfail(strict=True, reason="open: only the latest coordinate of each view is kept, so x1 is lost")
def test_two_tracks_view_by_view_keep_both_true_points():
    cfg = linear_drift_config()
    lane = model.Lane(cfg, start_slot=3)
    x1, y1 = 70 * 60 + 17 - 4480, 70 * 50 + 52 - 4480
    x2, y2 = 70 * 20 + 17 - 4480, 70 * 90 + 52 - 4480
    words = (view_hits(3, model.VIEW_X, x1) + view_hits(3, model.VIEW_X, x2)
             + view_hits(3, model.VIEW_Y, y1) + view_hits(3, model.VIEW_Y, y2))
    points = []
    for word in words:
        points.extend(item for item in lane.step(word) if isinstance(item, model.Point))
    assert model.Point(x1, y1, 3) in points
    assert model.Point(x2, y2, 3) in points


def test_slot_align_latest_first_trailer():
    assert model.slot_align([3, 5, 4, 5]) == 6
    assert model.slot_align([14, 1, 15, 0]) == 2
    assert model.slot_align([7, 7, 7, 7]) == 8
    assert model.slot_align([15, 15, 0, 15]) == 1
    # no lane within 8 slots of all others: lane 0 sets the start
    assert model.slot_align([0, 5, 10, 15]) == 1


def test_start_up_discards_through_first_trailer_and_aligns():
    cfg = linear_drift_config()
    x = 70 * 60 + 17 - 4480
    y = 70 * 50 + 52 - 4480
    first = [3, 5, 4, 5]
    words = []
    for lane, first_slot in enumerate(first):
        stream = [model.hit_word(first_slot, 0, 0, 1, 1, reserved=3), model.trailer_word(first_slot)]
        for slot in range(first_slot + 1, 6):
            stream += track_words(slot, x, y) + [model.trailer_word(slot)]
        stream += track_words(6, x, y) + [model.trailer_word(6)]
        words.append(stream)
    result = model.run(cfg, words)
    assert result.start_slot == 6
    assert result.lane_errors == [0, 0, 0, 0]
    for items in result.lane_items:
        assert items == [model.Point(x, y, 6), model.End(6)]
    assert len(result.primitives) == 1
    assert result.primitives[0] >> 28 == 6


def test_start_up_holds_until_every_lane_has_a_trailer():
    words = [[model.trailer_word(1), model.trailer_word(2)] for _ in range(3)] + [[model.hit_word(1, 0, 0, 0, 0)]]
    result = model.run(model.Config(), words)
    assert result.start_slot is None
    assert result.accepted == [1, 1, 1, 1]
    assert result.primitives == []


def test_later_word_after_start_up_counts_one_error():
    words = [[model.trailer_word(0), model.trailer_word(1)] for _ in range(4)]
    words[2] = [model.trailer_word(0), model.trailer_word(3)]
    result = model.run(model.Config(), words)
    assert result.start_slot == 1
    assert result.lane_errors == [0, 0, 1, 0]
    assert [model.decode_primitive(word)["slot"] for word in result.primitives] == [1]


# road search

def road_config():
    cfg = linear_drift_config()
    cfg.scale_up = 8
    cfg.scale_down = 8
    return cfg


def test_queue_drops_257th_point_of_a_slot():
    cfg = road_config()
    search = model.RoadSearch(cfg, 0, 0)
    for index in range(300):
        search.push_queue(model.Point(index, 0, 0))
    search.push_queue(model.End(0))
    search.push_queue(model.Point(0, 0, 1))
    search.push_queue(model.End(1))
    search.push_map(model.End(0))
    search.push_map(model.End(1))
    assert search.lost_points == 44
    events = search.pop()
    assert events == [model.Done(0, 1), model.Done(1, 0)]


def test_lost_point_counter_saturates():
    search = model.RoadSearch(road_config(), 1, 0)
    for _ in range(256 + 70000):
        search.push_queue(model.Point(0, 0, 0))
    assert search.lost_points == 65535


def test_map_cell_and_road_address():
    # x = -1 -> x[13:10] = 15 ^ 8 = 7, y = 2048 -> y[13:11] = 1 ^ 4 = 5, y[13:10] = 2 ^ 8 = 10
    point = model.Point(-1, 2048, 3)
    assert model.map_cell(point) == (7 << 3) | 5
    assert model.map_address(point) == 128 + 61
    assert model.road_address(point) == (7 << 4) | 10
    assert model.road_address(model.Point(-8192, -8192, 0)) == 0
    assert model.road_address(model.Point(8191, 8191, 0)) == 255


def test_map_overwrite_latest_wins_and_window_bounds():
    cfg = road_config()
    first = model.Point(100, 200, 0)
    second_old = model.Point(140, 200, 0)
    second_new = model.Point(150, 210, 0)
    cell = model.map_cell(second_new)
    cfg.road[0][model.road_address(first)] = model.road_entry(1, cell, -50, 50, -10, 10)
    search = model.RoadSearch(cfg, 0, 0)
    search.push_queue(first)
    search.push_queue(model.End(0))
    search.push_map(second_old)
    search.push_map(second_new)
    search.push_map(model.End(0))
    assert search.map_overwrites == 1
    # dx = 50, dy = 10, both on the inclusive bound, slopes 50 * 8, 10 * 8
    assert search.pop() == [model.Arm(0, 100, 200, 400, 80), model.Done(0, 0)]
    cfg.road[0][model.road_address(first)] = model.road_entry(1, cell, -50, 49, -10, 10)
    assert model.RoadSearch(cfg, 0, 0).search_point(0, first, {cell: second_new}) is None
    cfg.road[0][model.road_address(first)] = model.road_entry(0, cell, -50, 50, -10, 10)
    assert model.RoadSearch(cfg, 0, 0).search_point(0, first, {cell: second_new}) is None


def test_arm_slope_saturates():
    cfg = road_config()
    cfg.scale_up = 255
    first = model.Point(0, 0, 0)
    second = model.Point(200, -200, 0)
    cell = model.map_cell(second)
    cfg.road[0][model.road_address(first)] = model.road_entry(1, cell, -512, 511, -512, 511)
    arm = model.RoadSearch(cfg, 0, 0).search_point(0, first, {cell: second})
    # 200 * 255 = 51000 -> 32767
    assert arm == model.Arm(0, 0, 0, 32767, -32768)


# arm match

def up_arm(slot, ty, tx=0):
    return model.Arm(slot, 0, 0, tx, ty)


def test_ninth_upstream_arm_is_dropped_and_flags_the_slot():
    cfg = model.Config()
    match = model.ArmMatch(cfg, 4)
    for index in range(9):
        match.push_up(up_arm(4, 1000 * index, tx=index))
    match.push_up(model.Done(4, 0))
    assert match.lost_arms == 1
    match.push_down(up_arm(4, 8000, tx=77))
    match.push_down(model.Done(4, 0))
    events = match.pop()
    # the ninth arm (ty 8000) was dropped, the nearest kept one is ty 7000, 1000 > CUT_TY 200
    assert events == [model.Close(4, 1)]
    match.push_up(model.Done(5, 0))
    match.push_down(up_arm(5, 0, tx=3))
    match.push_down(model.Done(5, 1))
    assert match.pop() == [model.Close(5, 1)]


def test_arm_match_best_score_ties_and_cut():
    cfg = model.Config()
    match = model.ArmMatch(cfg, 0)
    match.push_up(up_arm(0, 300, tx=1))
    match.push_up(up_arm(0, 100, tx=2))
    match.push_up(up_arm(0, 500, tx=3))
    match.push_down(up_arm(0, 300, tx=10))
    match.push_down(up_arm(0, 200, tx=11))
    match.push_down(up_arm(0, 700, tx=12))
    match.push_down(up_arm(0, 701, tx=13))
    match.push_down(model.Done(0, 0))
    assert match.pop() == []
    match.push_up(model.Done(0, 0))
    # ty 200: scores 100, 100, 300 -> tie, lowest index (ty 300); ty 700: 200 = CUT_TY eligible; ty 701: 201 not
    assert match.pop() == [
        model.Candidate(0, 1, 300, 10),
        model.Candidate(0, 1, 300, 11),
        model.Candidate(0, 3, 500, 12),
        model.Close(0, 0),
    ]


# kick unit

def test_kick_worked_example():
    cfg = model.Config()
    result = model.kick(cfg, model.Candidate(2, 1112, 0, 3112))
    assert result.dth == 2000
    assert result.ad == 2000
    assert result.p == 6750
    assert (result.txb, result.tyb) == (512, 0)
    assert result.t2 == 262144
    assert result.q == 256
    # 6750 * 256 / 65536 = 26.37
    assert result.r == 26
    # 832 * 6750 / 256 = 21937.5, 277 * 2000 / 256 = 2164.06, 5153 * 26 / 256 = 523.35
    assert (result.term1, result.term2, result.term3) == (21937, 2164, 523)
    assert result.m2 == 26322 - 21937 - 2164 - 523 == 1698
    assert result.region == 2
    assert result.key == 1198
    assert tuple(result) == (1698, 6750, 1198, 2)


def test_kick_divider_corner_cases():
    cfg = model.Config()
    zero = model.kick(cfg, model.Candidate(0, 600, 0, 600))
    assert zero.ad == 0
    assert zero.p == 65535
    # 832 * 65535 / 256 = 212988.7 -> sat16 -> -32768
    assert zero.m2 == -32768
    assert zero.region == 0
    assert zero.key == 4095
    one = model.kick(cfg, model.Candidate(0, 0, 0, 1))
    assert one.p == 65535
    big = model.kick(cfg, model.Candidate(0, -32768, 0, 32767))
    assert big.dth == 32767
    assert big.p == 13_500_000 // 32767 == 411
    negative = model.kick(cfg, model.Candidate(0, 32767, 0, -32768))
    assert negative.dth == -32768
    assert negative.ad == 32767
    cfg.k_p = 0xFFFFFF
    assert model.kick(cfg, model.Candidate(0, 0, 0, 200)).p == 65535
    assert model.kick(cfg, model.Candidate(0, 0, 0, 257)).p == 16777215 // 257 == 65280


def test_kick_beam_terms_saturate():
    cfg = model.Config()
    result = model.kick(cfg, model.Candidate(0, -32768, -32768, 0))
    # -32768 - 600 -> -32768, t2 = 2 * 2^30 = 2^31, q = 2^21 -> 65535
    assert result.txb == -32768
    assert result.t2 == 1 << 31
    assert result.q == 65535


def test_kick_region_boundaries():
    cfg = model.Config()
    cfg.c1 = 0
    cfg.c2 = 0
    cfg.c3 = 0
    for c0, region, key in ((-1, 0, 501), (0, 1, 500), (999, 1, 499), (1000, 2, 500), (2600, 3, 2100), (32767, 3, 4095)):
        cfg.c0 = c0
        result = model.kick(cfg, model.Candidate(0, 0, 0, 100))
        assert (result.m2, result.region, result.key) == (c0, region, key)


# decision table

def test_decision_table_counts_saturate_and_ties_keep_older_best():
    table = model.DecisionTable()
    for index in range(9):
        assert table.step(model.Scored(5, 300 if index else 400, 1), None) is None
    entry = table.entries[5]
    assert entry.cnt == (0, 7, 0, 0)
    assert (entry.best_valid, entry.best_key, entry.best_region) == (1, 300, 1)
    table.step(model.Scored(5, 300, 3), None)
    assert table.entries[5].best_region == 1
    table.step(model.Scored(5, 299, 3), None)
    assert table.entries[5].best_region == 3
    word = table.step(None, model.Close(5, 0))
    assert word == (5 << 28) | (7 << 22) | (2 << 16) | (1 << 14) | (3 << 12) | 299
    assert table.entries[5] == model.Entry()


def test_decision_table_close_bypass_and_other_slot_update():
    table = model.DecisionTable()
    table.step(model.Scored(3, 50, 0), None)
    word = table.step(model.Scored(3, 20, 2), model.Close(3, 1))
    assert model.decode_primitive(word) == {
        "slot": 3, "cnt": (1, 0, 1, 0), "lost": 1, "best_valid": 1, "best_region": 2, "best_key": 20,
    }
    assert table.entries[3] == model.Entry()
    table.step(model.Scored(4, 10, 1), None)
    word = table.step(model.Scored(7, 11, 0), model.Close(4, 0))
    assert word == (4 << 28) | (1 << 22) | (1 << 14) | (1 << 12) | 10
    assert table.entries[7].cnt == (1, 0, 0, 0)
    assert table.entries[4] == model.Entry()


def test_empty_slot_primitive():
    table = model.DecisionTable()
    assert table.step(None, model.Close(15, 0)) == 15 << 28


# registers

def test_register_writes_load_every_table_and_end_with_run():
    cfg = model.Config()
    cfg.road[1][7] = 0xABCD_1234_5678
    cfg.drift[3] = (513, 77)
    writes = cfg.register_writes()
    assert writes[-1] == (0x0001, 1)
    assert len(writes) == 14 + 32 + 2 * 2 * 256 + 1
    assert (0x0103, (513 << 16) | 77) in writes
    assert (0x0014, 600) in writes
    index = writes.index((0x1200 + 14, 0x1234_5678))
    assert writes[index + 1] == (0x1200 + 15, 0xABCD)
    registers = model.RegisterFile()
    for address, data in writes:
        registers.write(address, data)
    assert registers.cfg.road[1][7] == 0xABCD_1234_5678
    assert registers.cfg.drift[3] == (513, 77)
    assert registers.cfg.run == 1


def test_register_reads_and_holding_registers():
    registers = model.RegisterFile()
    assert registers.read(0x0000) == 0x5354_0001
    assert registers.read(0x0002) == 1
    assert registers.read(0x0016) == 26322
    registers.write(0x001D, 0xFFFF_FF9C)
    assert registers.cfg.m2_center == -100
    assert registers.read(0x001D) == 0xFF9C
    registers.write(0x0010, 0xFFFF_FFFF)
    assert registers.read(0x0010) == 0x7FF
    registers.write(0x1004, 0x1111_2222)
    registers.write(0x1005, 0x3333_4444)
    assert registers.cfg.road[0][2] == 0x4444_1111_2222
    assert registers.read(0x1004) == 0x1111_2222
    assert registers.read(0x1001) == 0x4444
    assert registers.read(0x0003) == 0
    registers.write(0x0003, 5)
    assert registers.read(0x0003) == 0


# whole block

def test_one_track_per_arm_gives_worked_primitive():
    cfg = road_config()
    # chamber positions: upstream dx = 139 (slope 1112), downstream dx = 389 (slope 3112)
    offset = 17 - 4480
    y = 70 * 50 + 52 - 4480
    x1 = 70 * 60 + offset
    x2 = x1 + 139
    x3 = 70 * 40 + 15 - 4480
    x4 = x3 + 389
    points = [model.Point(x1, y, 0), model.Point(x2, y, 0), model.Point(x3, y, 0), model.Point(x4, y, 0)]
    for arm in range(2):
        first, second = points[2 * arm], points[2 * arm + 1]
        cfg.road[arm][model.road_address(first)] = model.road_entry(1, model.map_cell(second), -511, 511, -20, 20)
    words = []
    for lane in range(4):
        stream = [model.trailer_word(9)]
        stream += track_words(10, points[lane].x, points[lane].y) + [model.trailer_word(10)]
        words.append(stream)
    result = model.run(cfg, words)
    assert result.start_slot == 10
    assert result.match_events == [model.Candidate(10, 1112, 0, 3112), model.Close(10, 0)]
    expected = (10 << 28) | (1 << 19) | (1 << 14) | (2 << 12) | 1198
    assert result.primitives == [expected]
    assert result.lost_points == [0, 0]
    assert result.map_overwrites == [0, 0]
    assert result.lost_arms == 0


def test_run_without_reset_model_starts_at_slot_zero():
    words = [[model.trailer_word(0), model.trailer_word(1)] for _ in range(4)]
    result = model.run(model.Config(), words, reset_model=False)
    assert result.start_slot == 0
    assert result.primitives == [0 << 28, 1 << 28]


def test_protocol_error_on_wrong_slot():
    search = model.RoadSearch(model.Config(), 0, 3)
    with pytest.raises(model.ProtocolError):
        search.push_queue(model.Point(0, 0, 4))


def test_dropped_queue_points_flag_the_primitive():
    cfg = road_config()
    x = 70 * 60 + 17 - 4480
    y = 70 * 50 + 52 - 4480
    words = [[model.trailer_word(0)] for _ in range(4)]
    # one x pair, then 130 repeated y pairs: every y hit after the first pairs with the one before it,
    # giving 259 points with the kept x
    words[0] += view_hits(1, model.VIEW_X, x)
    for _ in range(130):
        words[0] += view_hits(1, model.VIEW_Y, y)
    for lane in range(4):
        words[lane] += [model.trailer_word(1), model.trailer_word(2)]
    result = model.run(cfg, words)
    assert len(result.lane_items[0]) == 259 + 2
    assert result.lost_points == [3, 0]
    assert [model.decode_primitive(word)["lost"] for word in result.primitives] == [1, 0]


# rate at full speed

def dense_words(slot, count):
    # one x pair, then count y pairs in alternating planes four wires apart: every y pair gives a point
    words = view_hits(slot, model.VIEW_X, 35 * 140 - 4480 + 17)
    for index in range(count):
        plane = index % 2
        words += view_hits(slot, model.VIEW_Y, 35 * (20 + 4 * index) - 4480 + 17 * plane + 17, plane)
    return words


def lone_word(slot, index):
    # u hits of one layer only: they never pair
    return model.hit_word(slot, model.VIEW_U, 2, index % 128, 400)


def alternating_streams(queued, mapped, slots=8, long=101, short=11):
    lanes = [[model.trailer_word(15)] for _ in range(4)]
    for number in range(slots):
        length = long if number % 2 == 0 else short
        for lane in range(4):
            count = (queued if lane % 2 == 0 else mapped) if number % 2 == 0 else 0
            words = dense_words(number, count) if count else []
            words += [lone_word(number, index) for index in range(length - 1 - len(words))]
            lanes[lane] += words + [model.trailer_word(number)]
    return lanes


def test_dense_words_give_one_point_per_further_pair():
    cfg = linear_drift_config()
    result = model.run(cfg, alternating_streams(36, 40, slots=2))
    points = [sum(isinstance(item, model.Point) for item in items) for items in result.lane_items]
    assert points == [36, 40, 36, 40]


def test_rate_equal_slots_pass_the_map_buffer_at_once():
    # 40-word slots with 5 queued points: the half of slot s is free long before slot s + 2 starts
    cfg = linear_drift_config()
    result = model.rate_check(cfg, alternating_streams(5, 5, long=40, short=40))
    assert result.holds
    assert result.peak == [1, 1]
    assert result.first_slot == [None, None]


def test_rate_alternating_101_and_11_within_the_condition():
    # trailer of slot 0 at cycle 102 (100 words and the 2-cycle start-up pause), so R = 102 + 24 + 22 = 148;
    # the map words 114 to 138 (25 words of slot 2) give points at their 4th, 6th ... 24th word, 11 items
    cfg = linear_drift_config()
    result = model.rate_check(cfg, alternating_streams(24, 40))
    assert result.holds
    assert result.peak == [10, 10]
    assert result.releases[0][0] == 147


def test_rate_alternating_101_and_11_beyond_the_condition():
    # one more queued point frees the half a cycle later: the 12th item reaches the spare register and
    # the lane pipeline holds from cycle 150
    cfg = linear_drift_config()
    result = model.rate_check(cfg, alternating_streams(25, 40))
    assert not result.holds
    assert result.first_slot == [0, 0]
    assert result.stall_cycle == [150, 150]


def test_rate_sparse_map_points_allow_longer_searches():
    # with 10 map points per long slot only those 10 wait: the half is freed at 102 + 48 + 22 = 172, before
    # the end event of slot 2 at 113 + 101 + 11 = 225
    cfg = linear_drift_config()
    result = model.rate_check(cfg, alternating_streams(48, 10))
    assert result.holds
    assert result.peak == [10, 10]


def test_rate_skew_of_one_queue_chamber():
    # lane 0 lags from slot 2 on: a lag of g cycles adds g - 1 words to the upstream window, which holds
    # 20 + g words; 11 items fit up to g = 5
    cfg = linear_drift_config()
    for gap, holds in ((5, True), (6, False)):
        lanes = alternating_streams(20, 40)
        gaps = [[0] * len(lane) for lane in lanes]
        gaps[0][1 + 101 + 11] = gap
        result = model.rate_check(cfg, lanes, gaps)
        assert result.holds == holds
        assert result.first_slot == [None if holds else 2, None]


def arm_run_streams(arms, slots=200):
    # 11-word slots: one y pair and four x pairs in each queue chamber, of which the first arms x pairs lie
    # in an enabled road; the map chambers give a point from the fourth word on
    cfg = road_config()
    map_x = 35 * 140 - 4480 + 17
    map_y = 35 * 100 - 4480 + 17
    cell = model.map_cell(model.Point(map_x, map_y, 0))
    near = [map_x - 280 + 140 * index + 17 * (index % 2) for index in range(4)]
    far = [x - 35 * 86 for x in near]
    for arm in range(2):
        for x in near:
            address = model.road_address(model.Point(x, map_y, 0))
            cfg.road[arm][address] = model.road_entry(1, cell, -511, 511, -511, 511)
    lanes = [[model.trailer_word(15)] for _ in range(4)]
    for number in range(slots):
        slot = number % 16
        queued = view_hits(slot, model.VIEW_Y, map_y)
        for index in range(4):
            queued += view_hits(slot, model.VIEW_X, (near if index < arms else far)[index], index % 2)
        even, odd = view_hits(slot, model.VIEW_Y, map_y)
        mapped = view_hits(slot, model.VIEW_X, map_x) + [even, odd] * 4
        for lane in range(4):
            lanes[lane] += (queued if lane % 2 == 0 else mapped) + [model.trailer_word(slot)]
    return cfg, lanes


def test_rate_close_waits_one_cycle_per_waiting_downstream_arm_beyond_the_first():
    # four queued points in 11-word slots leave the upstream search no spare cycle before the close of slot
    # s - 2: one downstream arm per slot still closes 16 cycles after the markers, two close a cycle later,
    # so the upstream search falls behind by a cycle per slot until the map lane of chamber 2 holds
    cfg, lanes = arm_run_streams(1)
    assert model.rate_check(cfg, lanes).holds
    cfg, lanes = arm_run_streams(2)
    result = model.rate_check(cfg, lanes)
    assert not result.holds
    assert result.stall_cycle[0] is not None
