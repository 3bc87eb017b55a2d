import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases
import precoder_model as model
from precoder_model import Item, PrecoderNode, rnd, sat16

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ZERO_IMAGE = [0] * model.CHANNEL_WORDS


def single_user_column(value, norm):
    coefficients = [(0, 0)] * model.USERS
    coefficients[0] = value
    return coefficients, norm


def image_of(column):
    return model.channel_image([[column] * model.ANTENNAS] * model.GROUPS)


def send(node, sweep, group, index, residual, sidebands=None):
    for beat in range(3):
        fields = sidebands[beat] if sidebands else (sweep, group, index)
        node.feed(Item(model.BEAT, int(beat == 0), *fields, model.beat_data(residual[4 * beat:4 * beat + 4])))


def residual_of(first_user, others=(0, 0)):
    return [first_user] + [others] * (model.USERS - 1)


def read_hex(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


# rounding and saturation

def test_rounding_ties_both_signs():
    assert [rnd(value, 10) for value in (511, 512, 513, 1536, 2560)] == [0, 1, 1, 2, 3]
    assert [rnd(value, 10) for value in (-511, -512, -513, -1536, -2560)] == [0, -1, -1, -2, -3]
    assert rnd(256, 9) == 1 and rnd(-256, 9) == -1
    assert rnd(1 << 24, 25) == 1 and rnd(-(1 << 24), 25) == -1


def test_rounding_matches_hardware_form():
    for shift in (9, 10, 17, 25):
        for value in list(range(-3 << shift, 3 << shift, 1 << (shift - 3))) + [-1, -(1 << (shift - 1)) - 1]:
            half = 1 << (shift - 1)
            hardware = (value + half - 1) >> shift if value < 0 else (value + half) >> shift
            assert rnd(value, shift) == hardware, (value, shift)


def test_saturation_both_ends():
    assert [sat16(value) for value in (32766, 32767, 32768, 1 << 40)] == [32766, 32767, 32767, 32767]
    low = [sat16(value) for value in (-32767, -32768, -32769, -(1 << 40))]
    assert low == [-32767, -32768, -32768, -32768]

    # user 0 drives the step to full scale and user 1 takes it with the opposite sign
    coefficients = [(511, 0), (-512, 0)] + [(0, 0)] * 10
    residual = [(32767, 0), (10000, 0)] + [(0, 0)] * 10
    updated, sample = model.antenna_step(coefficients, (4095, 15), residual, (32000, 0))
    assert sample == (32767, 0)
    assert updated[:2] == [(64, 0), (32767, 0)]

    negated = [(-real, -imag) for real, imag in residual]
    updated, sample = model.antenna_step(coefficients, (4095, 15), negated, (-32000, 0))
    assert sample == (-32768, 0)
    assert updated[:2] == [(-63, 0), (-32768, 0)]


def test_shift_extremes():
    def step(norm, real):
        coefficients, _ = single_user_column((1, 0), norm)
        _, sample = model.antenna_step(coefficients, norm, residual_of((real, 0)), (0, 0))
        return sample[0]

    assert step((4095, 15), 3) == 12
    assert step((1, 15), 511) == 0 and step((1, 15), 512) == 1
    assert step((4095, 0), 4097) == 0 and step((4095, 0), 4098) == 1
    assert step((4095, 0), 8192) == 1
    assert step((0, 15), 32767) == 0


def test_hand_worked_step():
    coefficients = [(100, -50), (-30, 200)] + [(0, 0)] * 10
    residual = [(1000, -2000), (-500, 300)] + [(123, -456)] * 10
    updated, sample = model.antenna_step(coefficients, (3000, 5), residual, (100, -100))
    # P = (275000, -59000), step = (787, -169) at a shift of 20
    assert sample == (887, -269)
    assert updated[0] == (863, -1890)
    assert updated[1] == (-520, -17)
    assert updated[2:] == [(123, -456)] * 10


def test_ladder_moves_one_step():
    columns = make_cases.ladder_group(range(8))
    for antenna, (coefficients, _) in enumerate(columns):
        for quarter_turn in (0, 1):
            for sign in (1, -1):
                _, samples = model.sweep(columns, make_cases.along(coefficients, quarter_turn, sign),
                                         [(0, 0)] * model.ANTENNAS)
                full_scale = 32767 if sign > 0 else -32768
                expected = [(0, 0)] * model.ANTENNAS
                expected[antenna] = (0, full_scale) if quarter_turn else (full_scale, 0)
                assert samples == expected, (antenna, quarter_turn, sign)


# memories

def test_channel_word_layout():
    coefficients = [(1, -1), (-512, 511)] + [(0, 0)] * 9 + [(-1, 0)]
    words = model.column_words(coefficients, (0xABC, 0xD))
    assert words == [0xC000007FE00FFC01, 0xB000000000000000, 0xA000000000000000, 0xD003FF0000000000]
    assert model.column_from_words(words) == (coefficients, (0xABC, 0xD))

    assert model.channel_word_address(2, 5, 3) == 64 + 20 + 3
    assert model.channel_word_address(27, 5, 3) == model.channel_word_address(3, 5, 3)
    groups = [[single_user_column((group, 0), (group, 1))] * model.ANTENNAS for group in range(model.GROUPS)]
    image = model.channel_image(groups)
    assert model.read_columns(image, 31) == groups[7]


def test_inverse_norm_encoding():
    assert model.encode_inverse_norm([(256, 0)] + [(0, 0)] * 11) == (2048, 7)
    assert model.encode_inverse_norm([(256, 0)] + [(0, 0)] * 11, Fraction(7, 10)) == (2867, 6)
    assert model.encode_inverse_norm([(-512, -512)] * 12) == (2731, 0)
    assert model.encode_inverse_norm([(1, 0)] + [(0, 0)] * 11) == (4095, 15)
    assert model.encode_inverse_norm([(0, 0)] * 12) == (0, 0)
    # 4095.5 rounds up past the mantissa, so the next exponent is taken
    assert model.encode_norm_value(Fraction(8191, 2) / 2 ** 10) == (2048, 7)
    assert model.encode_norm_value(Fraction(4097, 2) / 2 ** 16) == (2049, 0)


# framing and flow

def test_framing():
    node = PrecoderNode(ZERO_IMAGE)
    residual = [(user, -user) for user in range(model.USERS)]
    stray = Item(model.BEAT, 0, 0, 1, 1, 0)

    node.feed(stray)
    assert node.discard_count == 1
    send(node, 0, 3, 9, residual, sidebands=[(0, 3, 9), (1, 30, 200), (1, 5, 7)])
    assert node.discard_count == 1 and len(node.ring_out) == 3
    assert [fields[:5] for fields in node.ring_out] == [(0, 1, 0, 3, 9), (0, 0, 0, 3, 9), (0, 0, 0, 3, 9)]
    assert [value for fields in node.ring_out for value in model.beat_values(fields[5])] == residual

    node.feed(stray)
    assert node.discard_count == 2
    node.feed(Item(model.BEAT, 1, 0, 3, 10, 0))
    send(node, 0, 3, 11, residual)
    assert node.discard_count == 3
    node.feed(Item(model.BEAT, 1, 0, 3, 12, 0))
    node.feed(Item(model.BEAT, 0, 0, 3, 12, 0))
    send(node, 0, 3, 13, residual)
    assert node.discard_count == 5
    assert [fields[4] for fields in node.ring_out[::3]] == [9, 11, 13]

    node.feed(Item(model.BEAT, 1, 0, 3, 14, 0))
    node.feed(Item(model.CLK_RESET))
    node.feed(stray)
    assert node.counters() == [1, 0, 0, 0] and node.segment == 1


def test_transmit_rows_and_counters():
    node = PrecoderNode(image_of(single_user_column((1, 0), (1, 15))))
    residual = residual_of((10240, 0))

    send(node, 0, 0, 5, residual)
    with pytest.raises(ValueError):
        send(node, 1, 0, 5, residual)

    node = PrecoderNode(node.image)
    send(node, 0, 0, 5, residual)
    for index in range(20, 28):
        send(node, 0, 0, index, residual)
    send(node, 1, 0, 5, residual)
    assert [model.beat_values(fields[3]) for fields in node.tx_out] == [[(20, 0)] * 4] * 2
    assert [fields[:3] for fields in node.tx_out] == [(0, 1, 5), (0, 0, 5)]

    send(node, 1, 0, 6, residual)
    assert model.beat_values(node.tx_out[-1][3]) == [(10, 0)] * 4
    send(node, 0, 0, 7, residual)
    send(node, 0, 0, 7, residual)
    send(node, 0, 0, 5, residual)
    assert node.counters() == [0, 1, 1, 2]

    node.feed(Item(model.CLK_RESET))
    send(node, 1, 0, 7, residual)
    assert node.counters() == [0, 0, 1, 1]
    assert node.tx_out[-1][0] == 1 and node.ring_out[-1][0] == 1


def test_load_boundary():
    node = PrecoderNode(ZERO_IMAGE, reload=image_of(single_user_column((1, 0), (1, 15)))[:64])
    residual = residual_of((10240, 0))
    for group in (3, 3, 4):
        send(node, 1, group, group, residual)
    node.feed(Item(model.ARM_LOAD, data=1 << 8 | 3))
    for group in (3, 4):
        send(node, 1, group, group, residual)
    samples = [model.beat_values(fields[3])[0] for fields in node.tx_out[::2]]
    assert samples == [(0, 0), (0, 0), (0, 0), (10, 0), (0, 0)]

    # refused loads take no words, and the next load takes the words after the first load's
    image = list(node.image)
    for refused in (2 << 8 | 23, 0 << 8 | 3):
        node.feed(Item(model.ARM_LOAD, data=refused))
    assert node.image == image
    node.feed(Item(model.ARM_LOAD, data=1 << 8 | 4))
    assert node.image[128:160] == node.reload[32:64] and node.image[96:128] == node.reload[:32]
    with pytest.raises(ValueError):
        node.feed(Item(model.ARM_LOAD, data=1 << 8 | 5))


def test_buffer_fills_while_held():
    node = PrecoderNode(ZERO_IMAGE)
    residual = residual_of((1, 1))
    node.feed(Item(model.WAIT, data=model.WAIT_HOLD))
    for index in range(66):
        send(node, 0, 0, index, residual)
    assert node.discard_count == 6 and len(node.ring_out) == 3 * 64
    node.feed(Item(model.WAIT))
    for index in range(66, 136):
        send(node, 0, 0, index, residual)
    assert node.discard_count == 6 and len(node.ring_out) == 3 * 134


# case files

def test_committed_cases_match_generation(tmp_path):
    fresh = tmp_path / "cases"
    make_cases.write_cases(fresh)
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
    generated = sorted(path.relative_to(fresh) for path in fresh.rglob("*") if path.is_file())
    assert committed == generated
    for path in generated:
        assert (CASES / path).read_text() == (fresh / path).read_text(), path


def test_overwrite_count_reaches_bit_12():
    counters = [int(line, 16) for line in read_hex(CASES / "apb" / "counters.hex")]
    assert counters[1] >> 12 & 1


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_files_replay(name):
    folder = CASES / name
    reload = []
    if (folder / "reload.hex").exists():
        reload = [int(line, 16) for line in read_hex(folder / "reload.hex")]
    node = PrecoderNode([int(line, 16) for line in read_hex(folder / "channel.hex")], reload)
    items = [model.parse_item(line) for line in read_hex(folder / "ring_in.hex")]
    assert items[-1].kind == model.END
    node.run(items)
    assert node.ring_out_lines() == read_hex(folder / "ring_out.hex")
    assert node.tx_out_lines() == read_hex(folder / "tx_out.hex")
    assert [f"{value:08x}" for value in node.counters()] == read_hex(folder / "counters.hex")
    for path in folder.iterdir():
        assert path.read_text().splitlines()[0] == make_cases.HEADER
