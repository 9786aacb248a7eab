"""Decoding with ffmpeg, for the picture comparison."""

import os
import subprocess
import tempfile


class DecodeError(Exception):
    pass


def frame_digests(stream, scratch=None):
    """MD5 of every decoded frame of an Annex B stream, in output order.

    Any message from the decoder counts as a failure, because ffmpeg
    conceals many stream errors and still exits 0.
    """
    with tempfile.TemporaryDirectory(dir=scratch) as folder:
        path = os.path.join(folder, "stream.264")
        with open(path, "wb") as handle:
            handle.write(stream)
        result = subprocess.run(
            ["ffmpeg", "-nostdin", "-v", "error", "-threads", "1",
             "-err_detect", "explode", "-xerror", "-f", "h264", "-i", path,
             "-noautoscale", "-f", "framemd5", "-"],
            capture_output=True, text=True)
    if result.returncode != 0 or result.stderr.strip():
        raise DecodeError(result.stderr.strip() or f"ffmpeg exit {result.returncode}")
    digests = []
    for line in result.stdout.splitlines():
        if line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        digests.append((fields[4], fields[5]))
    if not digests:
        raise DecodeError("no frame decoded")
    return digests


def missing_frames(reference, candidate):
    """Count of reference frames absent from candidate, or None when
    candidate is not reference with frames taken out in order."""
    position = 0
    for digest in candidate:
        while position < len(reference) and reference[position] != digest:
            position += 1
        if position == len(reference):
            return None
        position += 1
    return len(reference) - len(candidate)
