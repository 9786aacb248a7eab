"""Decode check of the bench cases: the model's CABAC output must decode to
the same pictures as the CAVLC input, channel by channel."""

import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "streams"))

import decode  # noqa: E402
import packets as link  # noqa: E402

# the block's cases and the three-lane derivative's
CASE_FOLDERS = os.environ.get("STREAM_CASES", os.pathsep.join(
    os.path.join(ROOT, "tests", folder) for folder in ("cases", "cases_3lane"))).split(os.pathsep)
FOLDERS = {os.path.basename(os.path.normpath(folder)): folder for folder in CASE_FOLDERS}
SCRATCH = os.path.join(ROOT, "build", "streams")


def case_names():
    """Every case as FOLDER/CASE."""
    names = []
    for label, folder in FOLDERS.items():
        if os.path.isdir(folder):
            names += sorted(f"{label}/{name}" for name in os.listdir(folder)
                            if os.path.isfile(os.path.join(folder, name, "manifest.json")))
    return names


def case_folder(name):
    label, case = name.split("/")
    return os.path.join(FOLDERS[label], case)


def case_of(name):
    return name.split("/")[1]


def load(name):
    folder = case_folder(name)
    with open(os.path.join(folder, "manifest.json")) as handle:
        manifest = json.load(handle)
    beats = link.read_input(os.path.join(folder, "input.hex"))
    outputs = link.read_expected(os.path.join(folder, "expected.hex"))
    return manifest, beats, outputs


def has_start_code(data):
    """The link's rule: zero bytes, at least two, then 0x01."""
    stripped = data.lstrip(b"\x00")
    return len(data) - len(stripped) >= 2 and stripped[:1] == b"\x01"


def channel_streams(manifest, beats, outputs):
    """Per channel: (input byte stream, output byte stream)."""
    packets, _, _ = link.link_packets(beats, manifest["lanes"])
    inputs = {}
    for _, channel, data in packets:
        if has_start_code(data):
            inputs.setdefault(channel, []).append(data)
    results = {}
    for channel, data in outputs:
        results.setdefault(channel, []).append(data)
    return {channel: (b"".join(inputs.get(channel, [])), b"".join(results.get(channel, [])))
            for channel in set(inputs) | set(results)}


def compare(source, result, dropped):
    """None when result decodes to the frames of source less `dropped`
    frames, else the reason."""
    os.makedirs(SCRATCH, exist_ok=True)
    try:
        reference = decode.frame_digests(source, SCRATCH)
    except decode.DecodeError as error:
        return f"input does not decode: {error}"
    try:
        candidate = decode.frame_digests(result, SCRATCH)
    except decode.DecodeError as error:
        return f"output does not decode: {error}"
    missing = decode.missing_frames(reference, candidate)
    if missing is None:
        return f"output frames differ ({len(candidate)} output, {len(reference)} input)"
    if missing != dropped:
        return f"{missing} frames missing from the output, {dropped} expected"
    return None


def compared_channels():
    for name in case_names():
        manifest, _, _ = load(name)
        for channel, entry in sorted(manifest["channels"].items(), key=lambda item: int(item[0])):
            if entry["compare"]:
                yield name, int(channel)


def test_cases_present():
    names = case_names()
    assert names, f"no case folders under {', '.join(CASE_FOLDERS)}"
    for folder in CASE_FOLDERS:
        assert any(case_folder(name).startswith(folder) for name in names), f"no case folder under {folder}"
    assert list(compared_channels()), "no channel to compare"


@pytest.mark.parametrize("name,channel", list(compared_channels()))
def test_output_decodes_equal(name, channel):
    manifest, beats, outputs = load(name)
    entry = manifest["channels"][str(channel)]
    source, result = channel_streams(manifest, beats, outputs)[channel]
    failure = compare(source, result, entry["dropped_pictures"])
    assert failure is None, f"{name} channel {channel} ({entry['stream']}): {failure}"


def _flip_slice_byte(result):
    """The output stream with one byte of its longest NAL unit inverted."""
    units = result.split(b"\x00\x00\x00\x01")
    longest = max(range(len(units)), key=lambda index: len(units[index]))
    unit = bytearray(units[longest])
    unit[len(unit) // 2] ^= 0xFF
    units[longest] = bytes(unit)
    return b"\x00\x00\x00\x01".join(units)


def test_check_fails_on_corrupt_output():
    """One inverted byte in a slice of the model's output must fail the check."""
    found = [(name, channel) for name, channel in compared_channels()
             if case_of(name) in ("p_slices", "wide")]
    assert found, "no case to corrupt"
    name, channel = found[0]
    manifest, beats, outputs = load(name)
    source, result = channel_streams(manifest, beats, outputs)[channel]
    assert compare(source, result, manifest["channels"][str(channel)]["dropped_pictures"]) is None
    failure = compare(source, _flip_slice_byte(result),
                      manifest["channels"][str(channel)]["dropped_pictures"])
    assert failure is not None


def test_check_fails_on_missing_picture():
    """A slice left out of the output must fail the check as well."""
    found = [(name, channel) for name, channel in compared_channels() if case_of(name) == "p_slices"]
    assert found, "no case to cut"
    name, channel = found[0]
    manifest, beats, outputs = load(name)
    source, result = channel_streams(manifest, beats, outputs)[channel]
    units = result.split(b"\x00\x00\x00\x01")
    kept = [unit for index, unit in enumerate(units) if index != len(units) - 1]
    failure = compare(source, b"\x00\x00\x00\x01".join(kept), 0)
    assert failure is not None


@pytest.mark.parametrize("name", case_names())
def test_case_files_well_formed(name):
    manifest, beats, outputs = load(name)
    assert len(beats) == manifest["beats"]
    assert len(outputs) == manifest["output_packets"]
    counts = link.read_hex(os.path.join(case_folder(name), "counts.hex"))
    assert len(counts) == 21
    for beat in beats:
        assert beat.keep in (0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F, 0xFF)
        assert beat.last or beat.keep == 0xFF
    for channel, data in outputs:
        assert data.startswith(b"\x00\x00\x00\x01"), f"{name}: channel {channel} packet"


@pytest.mark.parametrize("name", case_names())
def test_expected_matches_model(name):
    """The committed expectations must be what the model gives today."""
    import model_link
    manifest, beats, outputs = load(name)
    result = model_link.transcode(beats, manifest["lanes"])
    assert result.outputs == outputs, f"{name}: expected.hex is stale, rerun {manifest['command']}"
    counts = link.read_hex(os.path.join(case_folder(name), "counts.hex"))
    assert result.counts == counts, f"{name}: counts.hex is stale, rerun {manifest['command']}"


WRITER_STREAMS = ["p_references", "wide_stream", "narrow_stream", "pps_slots_stream",
                  "interlaced_stream", "short_stream", "sps_272_stream", "long_headers_stream"]


@pytest.mark.parametrize("builder", WRITER_STREAMS)
@pytest.mark.parametrize("seed", [101, 102])
def test_writer_stream_round_trip(builder, seed):
    """Streams from the syntax writer on seeds that no case uses: the input
    must decode cleanly and the model's output must decode to the same frames."""
    import model_link
    import nal
    import synthetic
    stream = getattr(synthetic, builder)(seed)
    output = model_link.transcode_channel(stream.units)
    failure = compare(nal.join(stream.units), nal.join(output), stream.dropped_pictures)
    assert failure is None, f"{builder} seed {seed}: {failure}"
