"""Tests of the reference model on worked examples. Runs under pytest or as a plain script."""

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cce_model as model
import make_cases

START = model.Settings(hit_threshold=0x7FFF, clip_limit=0xFFFF, shielded_shift=0, image_shift=6)


def code(value, words=None, spoiled=0, lanes=None):
    return model.Code(tuple(lanes or (value,) * model.LANES), spoiled, words)


def row(value, pixel=100, changes=None, **options):
    pixels = [pixel] * model.COLUMNS
    for column, changed in (changes or {}).items():
        pixels[column] = changed
    words = [pixels[model.LANES * k:model.LANES * (k + 1)] for k in range(model.WORDS)]
    return code(value, words, **options)


def dither(sequence, shift):
    return model.reverse_bits(sequence, shift)


def test_dithered_step_w6():
    steps = [model.offset_step(16, 6, dither(sequence, 6)) for sequence in range(64)]
    assert sorted(set(steps)) == [0, 1]
    assert sum(steps) == 16


def test_dithered_update_settles_exactly():
    for start in (1600, 1632):
        offset = start
        history = []
        for sequence in range(1000):
            step = model.offset_step(16 * 101 - offset, 6, dither(sequence, 6))
            offset = model.update_offset(offset, step, 0x200)
            history.append(offset)
        assert min(history) >= min(start, 1616) and max(history) <= max(start, 1616)
        assert history[-200:] == [1616] * 200


def test_middle_half_example():
    assert model.middle_half([10 * (i + 1) for i in range(7)]) == (120, 3)
    assert model.middle_half([10 * (i + 1) for i in range(14)]) == (490, 7)
    assert model.middle_half([]) == (0, 0)
    assert model.middle_half([5]) == (0, 0)
    assert model.middle_half([7, 3]) == (3, 1)


def word_engine(values, hits=(), threshold=1000, trim_group=None):
    """An engine whose next row, all pixels at 100, corrects word 0 to the given values and every
    other pixel to 0. Lanes in hits correct to 2000."""
    offsets = [1600] * model.COLUMNS
    pixels = {}
    for lane, value in enumerate(values):
        offsets[lane] = 1600 - 2 * value
    for lane in hits:
        offsets[lane] = 800
        pixels[lane] = 300
    engine = model.Engine(offsets, trim_group=trim_group)
    engine.registers = model.Settings(hit_threshold=threshold)
    engine.window(row(0xC00, changes=pixels))
    return engine


def test_trim_group_example():
    # lanes 0 to 7 correct to 10, 20, ..., 80 and only 80 reaches the threshold
    engine = word_engine([10 * (i + 1) for i in range(8)], threshold=80)
    sent = engine.rows[0]
    assert sent.beats[0][:8] == [10 * (i + 1) for i in range(8)]
    assert sent.nonhits[:3] == [7, 8, 8]
    assert sent.segments[0] == (120, 3 + 4 + 15 * 8)
    assert sent.means[0] == 1 and sent.means[1:] == [0] * 15
    assert sent.hits == 1 and engine.counters.hits == 1


def test_groups_of_one_word_differ_in_hits():
    low = [50, 10, 40, 20, 30]
    high = [-35, 70, 5, -5, 15, 60, 25, -20]
    values = low + [0, 0, 0] + high
    sent = word_engine(values, hits=(5, 6, 7)).rows[0]
    assert sent.nonhits[:2] == [5, 8]
    assert sent.segments[0] == (20 + 30 + (-5 + 5 + 15 + 25), 2 + 4 + 15 * 8)
    assert sent.hits == 3

    # one group of 16 trims the same word differently
    whole = word_engine(values, hits=(5, 6, 7), trim_group=16).rows[0]
    assert whole.nonhits[:2] == [13, 16]
    assert whole.segments[0] == (5 + 10 + 15 + 20 + 25 + 30, 6 + 15 * 8)


def test_trim_group_16_example():
    # word 0 corrects to 10, 20, ..., 140 and two hits at 2000, every other pixel to 0
    values = [10 * (i + 1) for i in range(14)]
    saved = model.TRIM_GROUP
    model.TRIM_GROUP = 16
    try:
        engine = word_engine(values, hits=(14, 15))
    finally:
        model.TRIM_GROUP = saved
    sent = engine.rows[0]
    assert sent.beats[0][:14] == values
    assert sent.segments[0] == (490, 7 + 15 * 8)
    assert sent.means[0] == 4 and sent.means[1:] == [0] * 15
    assert sent.median == 0 and sent.hits == 2
    assert engine.counters.hits == 2

    # the same word in groups of 8 takes 30 to 60 and 100 to 120
    sent = word_engine(values, hits=(14, 15)).rows[0]
    assert sent.segments[0] == (180 + 330, 4 + 3 + 15 * 8)


def test_trim_group_must_divide_a_word():
    for size in (0, 12):
        try:
            model.Engine(trim_group=size)
        except ValueError:
            continue
        raise AssertionError(f"a trim group of {size} was accepted")


def test_mean_rounds_ties_away_from_zero():
    assert model.segment_mean(3, 2) == 2
    assert model.segment_mean(-3, 2) == -2
    assert model.segment_mean(-5, 2) == -3
    assert model.segment_mean(-6, 4) == -2
    assert model.segment_mean(6, 4) == 2
    assert model.segment_mean(-5, 4) == -1
    assert model.segment_mean(-7, 4) == -2
    assert model.segment_mean(-1, 3) == 0
    assert model.segment_mean(0, 5) == 0
    assert model.segment_mean(0, 0) is None


def test_median_even_odd_and_empty():
    assert model.row_median([5, 1, 9]) == 5
    assert model.row_median([4, 1, 3, 2]) == 2
    assert model.row_median([-4, -1]) == -3
    assert model.row_median([None, 7, None]) == 7
    assert model.row_median([None] * 16) is None
    assert model.row_median([]) is None


def test_empty_row_sends_corrected_values():
    engine = model.Engine([1600] * model.COLUMNS)
    engine.registers = model.Settings(hit_threshold=0x8000)
    engine.window(row(0xC00, pixel=90))
    sent = engine.rows[0]
    assert sent.median == 0 and sent.means == [None] * 16
    assert sent.beats[5] == [-80] * 16
    assert engine.counters.empty_rows == 1 and engine.counters.hits == 4096


def test_output_saturates_at_both_ends():
    offsets = [1600] * model.COLUMNS
    offsets[0] = 65520
    offsets[1] = 0
    engine = model.Engine(offsets)
    engine.window(row(0xC00, pixel=110, changes={0: 0, 1: 0}))
    engine.window(row(0x800, pixel=90, changes={0: 0, 1: 4095}))
    high, low = engine.rows[0], engine.rows[1]
    assert high.median > 0 and high.beats[0][0] == -32768
    assert low.median < 0 and low.beats[0][1] == 32767
    assert high.beats[0][2] == 80 - high.median


def test_code_windows():
    assert model.decode_window((0x800,) * 16) == 0x8
    assert model.decode_window((0xA00,) * 16) == 0xA
    assert model.decode_window((0x800,) * 15 + (0x900,)) is None
    assert model.decode_window((0x801,) * 16) is None
    assert model.decode_window((0x700,) * 16) is None
    assert model.decode_window((0xB00,) * 16) is None
    assert model.decode_window((0xD00,) * 16, spoiled=1 << 9) is None
    try:
        model.decode_window((0xD00,) * 16, spoiled=0xFFFF)
    except ValueError:
        pass
    else:
        raise AssertionError("a window with every preamble spoiled was decoded")


def test_shielded_row_after_image_row():
    engine = model.Engine()
    engine.registers = START
    engine.window(row(0xD00, pixel=100))
    engine.window(row(0x800, pixel=100))
    offsets = list(engine.offsets)
    sequence = engine.row_sequence
    event = engine.window(row(0x900, pixel=3000))
    assert event.kind == "sync error" and event.number == 2
    assert engine.offsets == offsets and engine.row_sequence == sequence
    engine.window(row(0x800, pixel=100))
    engine.window(code(0xA00))
    assert [(r.number, r.frame_start, r.frame_end) for r in engine.rows] == [(1, True, False), (3, False, True)]
    assert engine.counters.sync_errors == 1 and engine.counters.frames == 1

    # a trailing shielded row leaves the frame without out_frame_end
    engine.window(row(0xD00))
    engine.window(row(0x800))
    engine.window(row(0x900))
    engine.window(code(0xA00))
    assert not engine.rows[-1].frame_end
    assert engine.counters.frames == 2 and engine.counters.sync_errors == 2 and engine.status_sync_error


def test_row_sequence_and_dropped_rows():
    engine = model.Engine(overrun=lambda frame, number: number in (1, 5))
    engine.registers = START
    engine.window(row(0xD00))
    engine.window(row(0x800, pixel=104))
    engine.window(row(0x800, spoiled=1 << 4))
    engine.window(row(0x800, lanes=(0x800,) * 15 + (0x900,)))
    engine.window(row(0x800))
    engine.window(row(0x800, pixel=104))
    engine.window(code(0xA00))
    engine.window(row(0x800))
    engine.window(row(0x900))
    assert engine.row_sequence == 4
    assert engine.offsets[7] == 1602
    assert engine.counters.dropped_rows == 2 and engine.status_row_overrun
    assert [(r.number, r.frame_start, r.frame_end) for r in engine.rows] == [(4, True, False)]
    assert engine.counters.frames == 1 and engine.counters.sync_errors == 2 and engine.counters.rows == 1


def test_frame_start_while_open():
    engine = model.Engine()
    engine.registers = START
    engine.window(row(0xD00))
    engine.window(row(0x800))
    engine.registers = model.Settings(banding_enable=False)
    engine.window(row(0xC00, pixel=110))
    engine.window(code(0xA00))
    first, second = engine.rows
    assert (first.number, first.frame_start, first.frame_end) == (1, True, False)
    assert (second.number, second.frame_start, second.frame_end) == (0, True, True)
    assert second.median == 0 and second.beats[0][0] == 80
    assert engine.counters.frames == 1 and engine.counters.sync_errors == 1


def marks(engine):
    return [(r.number, r.frame_start, r.frame_end) for r in engine.rows]


def test_frame_timeout_below_2_ends_the_frame_after_its_first_row():
    for timeout in (0, 1, 2):
        engine = model.Engine()
        engine.registers = model.Settings(frame_timeout=timeout)
        engine.window(row(0xC00))
        engine.window(row(0x800))
        engine.window(row(0x800))
        engine.window(code(0xA00))
        if timeout < 2:
            assert marks(engine) == [(0, True, False)]
            assert engine.counters.frames == 0 and engine.counters.sync_errors == 1
        else:
            assert marks(engine) == [(0, True, False), (1, False, False), (2, False, True)]
            assert engine.counters.frames == 1 and engine.counters.sync_errors == 0
    assert model.timeout_cycles(0) == model.timeout_cycles(1) == 257


def test_bad_window_restarts_the_timeout():
    # 548 cycles from the row code to the next, against 513 at FRAME_TIMEOUT 2
    for bad in (True, False):
        engine = model.Engine()
        engine.registers = model.Settings(frame_timeout=2)
        engine.window(row(0xD00))
        engine.window(row(0x800))
        if bad:
            engine.window(code(0x700))
            engine.elapse(260)
        else:
            engine.elapse(276)
        engine.window(row(0x800))
        engine.window(code(0xA00))
        assert engine.counters.sync_errors == 1
        if bad:
            assert marks(engine) == [(1, True, False), (3, False, True)] and engine.counters.frames == 1
        else:
            assert marks(engine) == [(1, True, False)] and engine.counters.frames == 0


def test_cut_rows_step_row_sequence():
    for cut in model.CUTS:
        engine = model.Engine([1600] * model.COLUMNS)
        engine.registers = model.Settings(clip_limit=0xFFFF, shielded_shift=0, image_shift=0)
        engine.window(row(0xD00))
        event = engine.window(row(0x800, pixel=110), cut=cut, taken=100)
        assert event.kind == "cut" and event.number == 1
        assert engine.row_sequence == 2 and engine.counters.sync_errors == 1
        assert engine.offsets[1599] == 1760 and engine.offsets[1600] == 1600
        engine.window(row(0x800))
        engine.window(code(0xA00))
        if cut == "lost word":
            assert marks(engine) == [(2, True, True)] and engine.frame is None
        else:
            assert engine.rows == [] and engine.counters.frames == 0

    # a row cut before its first word reaches the core leaves the count
    engine = model.Engine()
    engine.window(row(0xD00), cut="rx_rst_n", taken=0)
    assert engine.row_sequence == 0 and engine.frame is None

    # rx_rst_n between rows closes the frame, and the next frame start is seen at once
    engine.window(row(0xD00))
    engine.rx_reset()
    assert engine.frame is None and engine.counters.sync_errors == 2
    engine.window(row(0xD00))
    assert engine.frame is not None


def test_empty_rows_counted_only_when_sent():
    engine = model.Engine([1600] * model.COLUMNS, overrun=lambda frame, number: number == 1)
    engine.registers = model.Settings(hit_threshold=0x8000, banding_enable=False)
    engine.window(row(0xC00, pixel=90))
    engine.window(row(0x800, pixel=90))
    engine.window(row(0x800, pixel=90))
    engine.window(code(0xA00))
    assert [r.number for r in engine.rows] == [0, 2]
    assert engine.counters.empty_rows == 2 and engine.counters.dropped_rows == 1


def test_preamble_after_rx_reset_hides_a_frame_start():
    engine = model.Engine()
    engine.window(row(0xD00))
    engine.window(row(0x800), cut="rx_rst_n", taken=100)
    spurious = engine.window(code(0x123, spoiled=0xFFFE, lanes=(0x123,) + (0,) * 15))
    assert spurious.kind == "sync error" and spurious.number is None
    assert engine.window(row(0xD00)).kind == "unseen"
    assert engine.window(row(0x800)).kind == "ignored"
    engine.window(code(0xA00))
    engine.window(row(0xD00))
    engine.window(row(0x800))
    engine.window(code(0xA00))
    assert marks(engine) == [(1, True, True)]
    assert engine.counters.sync_errors == 2 and engine.counters.frames == 1


def test_link_check_rejects_bad_stimulus():
    good = [START, row(0xD00), row(0x800), code(0xA00, spoiled=1), model.Gap(300), START, row(0xD00), code(0xA00)]
    make_cases.check_link(good)
    bad = {
        "still skipping": good[:4] + good[5:],
        "every offset is known": [model.Settings()] + good[1:],
        "132 idle cycles": good[:3] + [code(0xA00), START, row(0xC00), code(0xA00)],
        "within 200 cycles": good[:3] + [model.Gap(400)] + good[3:],
        "still open": good[:3],
        "delay a frame-end code": good[:3] + [START] + good[3:],
        "preamble in its pixel words": good[:2] + [row(0x800, changes={163: 0xFFF, 179: 0, 195: 0})] + good[3:],
    }
    for reason, stream in bad.items():
        try:
            make_cases.check_link(stream)
        except ValueError as error:
            assert reason in str(error), error
            continue
        raise AssertionError(f"check_link accepted a stimulus that should fail with '{reason}'")


def test_offsets_settled_check_rejects_unknown_table():
    stream = [START, row(0xD00), row(0x800), code(0xA00)]
    make_cases.check_offsets_settled(stream)
    try:
        make_cases.check_offsets_settled([model.Settings()] + stream[1:])
    except ValueError:
        return
    raise AssertionError("a case with unknown starting offsets passed")


def test_case_file_round_trip():
    stream = [START, row(0xD00, changes={17: 4095}), model.Gap(300), code(0xA00, lanes=(0xA00,) * 15 + (0xA40,))]
    lines = model.stimulus_lines(stream)
    assert lines[0] == model.HEADER and all(len(text) == 66 for text in lines[1:])
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "case_stim.hex"
        path.write_text("\n".join(lines) + "\n")
        assert model.read_stimulus(path) == stream



def test_case_check_finds_edits():
    with tempfile.TemporaryDirectory() as generated, tempfile.TemporaryDirectory() as committed:
        generated, committed = Path(generated), Path(committed)
        for folder in (generated, committed):
            (folder / "one_stim.hex").write_text(model.HEADER + "\n")
            (folder / "one_expect.hex").write_text(model.HEADER + "\n")
        assert make_cases.compare(generated, committed) == []
        (committed / "one_stim.hex").write_text(model.HEADER + "\n" + model.line(model.RECORD_END) + "\n")
        (committed / "one_expect.hex").unlink()
        (committed / "two_stim.hex").write_text(model.HEADER + "\n")
        problems = make_cases.compare(generated, committed)
        reasons = [("one_expect.hex", "is missing"), ("one_stim.hex", "differs"), ("two_stim.hex", "is not written")]
        assert len(problems) == len(reasons)
        assert all(name in problem and reason in problem for problem, (name, reason) in zip(problems, reasons))


if __name__ == "__main__":
    tests = [(name, test) for name, test in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
