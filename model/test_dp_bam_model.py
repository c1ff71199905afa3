# ----------------------------------------------------------------------------
# test_dp_bam_model.py   reference model checks with typed-in figures
# ----------------------------------------------------------------------------

import dp_bam_model as m

# ----------------------------------------------------------------------------
# Header check
# ----------------------------------------------------------------------------

def long_division_hec(header):
    remainder = (header >> 8 & 0xFFFFFF) << 8
    for bit in range(31, 7, -1):
        if remainder >> bit & 1:
            remainder ^= 0x107 << (bit - 8)
    return remainder


def test_crc8_check_value():
    # CRC-8 with polynomial 0x07, initial 0, no final XOR
    assert m.crc8(b"123456789") == 0xF4


def test_header_hec_is_msb_first_over_bits_31_to_8():
    for word in (0x10080200, 0x2009_0100, 0xF7FF_FF00, 0x0000_0100):
        assert m.header_hec(word) == long_division_hec(word)


def test_header_bit_flip_fails_hec():
    header = m.make_header(m.PDF_VIDEO, 8, 10)
    assert m.parse_header(header).hec_ok
    flipped = m.parse_header(header ^ 1 << 16)
    assert flipped.hopid == 9
    assert not flipped.hec_ok

# ----------------------------------------------------------------------------
# Ingress
# ----------------------------------------------------------------------------

def test_drop_rules():
    words = list(range(1, 5))
    good = m.video_packet(8, words)
    bad = m.video_packet(8, words, hec=m.make_header(1, 8, 2) & 0xFF ^ 0x01)
    unknown = m.video_packet(10, words)
    stray = [m.Beat(False, True, 0)]
    stored, ingress = m.steer(bad + unknown + stray + good)
    assert len(stored[0]) == 3
    assert stored[1] == []
    assert ingress.drop_packets == 2
    assert ingress.lost_beats == 3 + 3 + 1
    assert ingress.irq_drop


def test_sop_ends_open_packet():
    first = m.video_packet(8, [1, 2, 3, 4])[:2]
    stored, ingress = m.steer(first + m.video_packet(9, [5, 6]))
    assert [e.first for e in stored[0]] == [True, False]
    assert len(stored[1]) == 2
    assert ingress.lost_beats == 0


def test_same_hopid_goes_to_tunnel_0():
    stored, _ = m.steer(m.video_packet(8, [1, 2]), hopid=(8, 8))
    assert len(stored[0]) == 2 and stored[1] == []


def test_entry_location():
    assert m.entry_location(0) == (0, 0)
    assert m.entry_location(1) == (1, 0)
    assert m.entry_location(511) == (1, 255)

# ----------------------------------------------------------------------------
# Bandwidth manager
# ----------------------------------------------------------------------------

def test_gen3_x2_to_x1():
    request = [2592, 1296]
    wide = m.allocate(True, True, True, 0, request, [True, True])
    assert (wide.link, wide.estimates, wide.limits, wide.pacing) == \
        (4000, [2592, 1296], [356, 194], [64, 32])
    narrow = m.allocate(True, True, False, 0, request, [True, True])
    assert (narrow.link, narrow.estimates, narrow.limits, narrow.pacing) == \
        (2000, [1333, 666], [198, 115], [33, 17])


def test_reserved_share_and_disabled_tunnel():
    alloc = m.allocate(True, False, True, 500, [2000, 800], [True, False])
    assert alloc.available == 1500
    assert alloc.estimates == [1500, 0]
    assert alloc.limits == [219, 0]
    assert alloc.pacing == [38, 0]


def test_link_down():
    alloc = m.allocate(False, True, True, 0, [1000, 1000], [True, True])
    assert alloc.estimates == [0, 0]
    assert alloc.limits == [32, 32]
    assert alloc.pacing == [0, 0]

# ----------------------------------------------------------------------------
# Credit unit
# ----------------------------------------------------------------------------

def run(unit, edges, reads=(), occupancy=(0, 0)):
    beats = []
    for edge in range(edges):
        flags = [(edge, n) in reads for n in range(2)]
        beats.append(unit.edge(flags, occupancy))
    return beats


def enabled_unit(limits=(4, 4)):
    unit = m.CreditUnit()
    for n in range(2):
        unit.set_limit(n, limits[n])
        unit.set_ctrl(n, True)
    run(unit, 4)
    assert [p.outstanding for p in unit.paths] == list(limits)
    return unit


def test_enable_advertises_round_robin_path_0_first():
    unit = m.CreditUnit()
    for n in range(2):
        unit.set_limit(n, 300)
        unit.set_ctrl(n, True)
    beats = run(unit, 3)
    assert beats[0] is None
    assert (beats[1].tunnel, beats[1].count, beats[1].hopid) == (0, 300, 8)
    assert (beats[2].tunnel, beats[2].count, beats[2].hopid) == (1, 300, 9)


def test_uncontended_return_is_three_edges():
    unit = enabled_unit()
    beats = run(unit, 5, reads={(0, 0)})
    # read flag registered at R0, so the first call below is R1
    assert [b is not None for b in beats] == [False, False, True, False, False]
    assert beats[2].count == 1


def test_contended_returns_alternate():
    unit = enabled_unit()
    beats = run(unit, 6, reads={(0, 0), (0, 1)})
    assert [(b.tunnel, b.count) for b in beats if b] == [(0, 1), (1, 1)]
    assert beats.index(next(b for b in beats if b and b.tunnel == 1)) + 1 <= m.CREDIT_LATENCY


def test_lowered_limit_withholds_then_returns():
    unit = enabled_unit((4, 0))
    unit.set_limit(0, 2)
    beats = run(unit, 12, reads={(0, 0), (2, 0), (4, 0)})
    assert unit.paths[0].outstanding == 2
    assert [b.count for b in beats if b] == [1]


def test_raised_limit_grants_difference_at_once():
    unit = enabled_unit((4, 0))
    unit.set_limit(0, 10)
    beats = run(unit, 3)
    assert beats[1].count == 6
    assert unit.paths[0].outstanding == 10


def test_disable_sends_path_clear_and_reenable_waits():
    unit = enabled_unit((4, 0))
    unit.set_ctrl(0, False)
    beats = run(unit, 2)
    clear_edge = 1
    assert beats[clear_edge].count == 0 and beats[clear_edge].hopid == 8
    unit.set_ctrl(0, True)
    edges = 0
    while not unit.accepting(0):
        beat = unit.edge([False, False], (3, 0))
        assert beat is None
        edges += 1
    assert edges == m.CLEAR_WAIT
    assert unit.paths[0].outstanding == 4
    assert unit.edge([False, False], (3, 0)).count == 1


def test_reenable_counts_read_ahead_of_r1():
    unit = enabled_unit((4, 0))
    unit.set_ctrl(0, False)
    run(unit, 2)
    unit.set_ctrl(0, True)
    for _ in range(m.CLEAR_WAIT - 1):
        unit.edge([False, False], (2, 0))
    unit.edge([True, False], (1, 0))
    assert unit.accepting(0)
    assert unit.paths[0].outstanding == 4
    beats = run(unit, 4)
    assert sum(b.count for b in beats if b) == 3

def switch_counts(unit, edges, hopid, counts=None):
    """Credits per HopID as the switch adds them, a clear setting 0."""
    counts = {} if counts is None else counts
    for _ in range(edges):
        beat = unit.edge([False, False], (0, 0), hopid)
        if beat is not None:
            counts[beat.hopid] = counts.get(beat.hopid, 0) + beat.count if beat.count else 0
    return counts


def test_shared_hopid_opens_path_0_and_path_1_waits():
    unit = m.CreditUnit()
    for n in range(2):
        unit.set_limit(n, 282)
        unit.set_ctrl(n, True)
    counts = switch_counts(unit, 40, (8, 8))
    assert counts == {8: 282}
    assert unit.accepting(0) and not unit.accepting(1)
    assert unit.paths[1].outstanding == 0
    unit.set_ctrl(0, False)
    counts = switch_counts(unit, m.CLEAR_WAIT + 4, (8, 8), counts)
    assert counts == {8: 282}
    assert unit.accepting(1) and unit.paths[1].hopid == 8


def test_hopid_change_clears_old_hopid_and_reopens():
    unit = enabled_unit()
    beats = [unit.edge([False, False], (0, 0), (10, 9)) for _ in range(m.CLEAR_WAIT + 3)]
    sent = [(b.tunnel, b.hopid, b.count) for b in beats if b]
    assert sent == [(0, 8, 0), (0, 10, 4)]
    assert unit.paths[0].hopid == 10


def test_hopid_change_onto_held_hopid_waits():
    unit = enabled_unit()
    counts = switch_counts(unit, 40, (9, 9), {8: 4, 9: 4})
    assert counts == {8: 0, 9: 4}
    assert not unit.accepting(0)
    unit.set_ctrl(1, False)
    counts = switch_counts(unit, m.CLEAR_WAIT + 4, (9, 9), counts)
    assert counts == {8: 0, 9: 4}
    assert unit.accepting(0) and unit.paths[0].hopid == 9

# ----------------------------------------------------------------------------
# Re-pacer and link stream
# ----------------------------------------------------------------------------

def stored_for(beats):
    stored, _ = m.steer(beats)
    return stored[0]


def test_tu_data_then_fill():
    words = [0x1111 * n for n in range(1, 5)]
    result = m.link_words(stored_for(m.video_packet(8, words)), pace_limit=3)
    assert len(result.words) == 2 * m.TU_WORDS
    assert result.words[:3] == [(w, 0) for w in words[:3]]
    assert result.words[3] == (0xBCBCBCBCBCBCBCBC, 0xFF)
    assert result.words[64] == (words[3], 0)
    assert result.underruns == 2


def test_clock_sync_applies_from_next_tu():
    beats = (m.video_packet(8, [1, 2]) + m.clock_sync_packet(8, 2, 0x1C)
             + m.video_packet(8, list(range(3, 9))))
    result = m.link_words(stored_for(beats), pace_limit=4)
    first, second = result.words[:64], result.words[64:128]
    assert [w for w, k in first[:4]] == [1, 2, 3, 4]
    assert first[4] == (0xBCBCBCBCBCBCBCBC, 0xFF)
    assert [w for w, k in second[:2]] == [5, 6]
    assert second[2] == (0x1C1C1C1C1C1C1C1C, 0xFF)


def test_clock_sync_zero_and_large_mean_64():
    assert m.clock_sync_settings(0)[0] == 64
    assert m.clock_sync_settings(100)[0] == 64
    assert m.clock_sync_settings(0x3A05) == (5, 0x3A)


def test_due_slot_waits_only_above_reserve():
    assert m.due_data_slot(True, 0, True, True) == "data"
    assert m.due_data_slot(False, m.LINK_RESERVE + 1, True, True) == "wait"
    assert m.due_data_slot(False, m.LINK_RESERVE, True, True) == "fill"
    assert m.due_data_slot(False, 0, False, True) == "wait"
    assert m.due_data_slot(False, 0, False, False) == "fill"


def test_checker_accepts_underruns_and_late_pacing_change():
    entries = stored_for(m.video_packet(8, list(range(1, 9))))
    fill = m.fill_word(m.FILL_RESET)
    observed = [(1, 0), fill, (2, 0)] + [fill] * 61
    observed += [(w, 0) for w in range(3, 9)] + [fill] * 58
    checker = m.LinkChecker(entries, pace_limits=(3, 6))
    assert checker.check(observed), checker.errors
    assert checker.underruns == 1
    assert checker.sent == 8


def test_checker_finds_repeated_word():
    entries = stored_for(m.video_packet(8, [1, 2]))
    fill = m.fill_word(m.FILL_RESET)
    observed = [(1, 0), (1, 0)] + [fill] * 62
    checker = m.LinkChecker(entries, pace_limits=(2,))
    assert not checker.check(observed)
