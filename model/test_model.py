# Reference model self-check

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdc_model as m


def test_blend_half_pixel_alpha():
    # 235 over 16 with A 0x80 and P 0xFF: w = 129, (235*129 + 16*127) >> 8
    assert m.blend_component(235, 16, 0x80, 0xFF) == 126


def test_blend_half_plane_alpha():
    # P 0x80 gives wp 129, a = (255*129) >> 8 = 128, w = 129
    assert m.blend_component(235, 16, 0xFF, 0x80) == 126


def test_blend_quarter_plane_alpha():
    # wp 64, a = (200*64) >> 8 = 50, w = 50, (100*50 + 200*206) >> 8
    assert m.blend_component(100, 200, 200, 0x40) == 180


def test_blend_end_points():
    assert m.blend(0x108080, 0xEB1234, 255, 255) == 0xEB1234
    assert m.blend(0x108080, 0xEB1234, 255, 0) == 0x108080
    assert m.blend(0x108080, 0xEB1234, 0, 255) == 0x108080


def test_dyuv_saturation():
    pixels = m.dyuv_decode([0x8977, 0x8877, 0x0077, 0x0088])
    luma = [p >> 16 for p in pixels]
    blue = [(p >> 8) & 0xFF for p in pixels]
    red = [p & 0xFF for p in pixels]
    assert luma == [80, 144, 208, 255, 255, 255, 127, 0]
    assert blue == [64, 64, 0, 0, 0, 0, 0, 0]
    assert red == [0, 0, 0, 0, 0, 0, 0, 0]


def test_rle_run_ends_inside_pair():
    memory = m.Memory()
    memory.write(0x100, [0x0307 << 32 | 0x0109 << 16 | 0x0205])
    state = dict(m.RESET_SHADOW, addr=0x100, fmt=m.RLE8, rle_beats=1, x_start=3, width=8)
    clut = [m.clut_entry(255, index, 0x80, 0x80) for index in range(256)]
    line = m.decode_line(memory, state, clut, 175)
    shown = [None if p is None else p[0] >> 16 for p in line[:12]]
    assert shown == [None, None, None, 5, 5, 5, 9, 9, 7, 7, 7, None]


def test_clut_write_waits_for_its_line():
    memory = m.Memory()
    memory.write(0x1000, [0x0101010101010101] * 4)
    words = [m.source(0x1000), m.format_command(m.PAL8), m.window(0, 32)]
    words += m.clut_load(1, [m.clut_entry(255, 50, 128, 128)]) + [m.wait(0)]
    words += m.clut_load(1, [m.clut_entry(255, 60, 128, 128)]) + [m.wait(1), m.end()]
    memory.write(0, words + [0] * 48)
    model = m.Model(memory, 2, 4)
    lines = model.frame(enables=(True, False), list_bases=(0, 0))
    assert lines[0][0] == (0x328080, True)
    assert lines[1][0] == (0x3C8080, True)
    assert lines[1][32] == (0x108080, True)


if __name__ == "__main__":
    failed = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print("PASS", test.__name__)
        except AssertionError:
            failed += 1
            print("FAIL", test.__name__)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    sys.exit(1 if failed else 0)
