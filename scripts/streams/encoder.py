"""Debian's x264 run in CAVLC mode on the synthetic pictures."""

import os
import subprocess
import tempfile

import pictures

# Options common to every encode. One thread and no lookahead threads keep
# the output identical from run to run.
BASE_OPTIONS = [
    "--no-cabac", "--profile", "high", "--8x8dct", "--partitions", "all",
    "--threads", "1", "--lookahead-threads", "1", "--no-progress", "--quiet",
    "--demuxer", "raw", "--input-csp", "i420", "--fps", "25",
    "--no-scenecut",
]

# Named settings used by the cases
SETTINGS = {
    # intra pictures at a recorder's quantizer, for the full-load runs
    "intra_detail": ["--keyint", "1", "--min-keyint", "1", "--bframes", "0",
                     "--ref", "1", "--qp", "24"],
    # intra pictures at both ends of the quantizer range, for the lane's unit cases
    "intra_dense": ["--keyint", "1", "--min-keyint", "1", "--bframes", "0",
                    "--ref", "1", "--qp", "3"],
    "intra_light": ["--keyint", "1", "--min-keyint", "1", "--bframes", "0",
                    "--ref", "1", "--qp", "18"],
    # P pictures on three references, 8x8 transform, JVT quantizer matrices
    "inter_refs": ["--keyint", "60", "--bframes", "0", "--ref", "3",
                   "--qp", "20", "--weightp", "0", "--subme", "7",
                   "--cqm", "jvt"],
    # P pictures with weighted prediction on flat matrices
    "inter_weighted": ["--keyint", "60", "--bframes", "0", "--ref", "2",
                       "--qp", "26", "--weightp", "2", "--subme", "5"],
    # non-reference B pictures between P pictures
    "with_b": ["--keyint", "60", "--bframes", "1", "--b-pyramid", "none",
               "--b-adapt", "0", "--ref", "2", "--qp", "24",
               "--weightp", "0", "--weightb"],
}


def command(setting, width, height, output, source):
    return (["x264"] + BASE_OPTIONS + SETTINGS[setting]
            + ["--input-res", f"{width}x{height}", "-o", output, source])


def encode(setting, width, height, frames, noise=0, shapes=True, seed=1,
           scratch=None, content="plain"):
    """Encode synthetic frames and return the Annex B byte stream."""
    raw = pictures.sequence(width, height, frames, noise, shapes, seed, content)
    with tempfile.TemporaryDirectory(dir=scratch) as folder:
        source = os.path.join(folder, "in.yuv")
        output = os.path.join(folder, "out.264")
        with open(source, "wb") as handle:
            handle.write(raw)
        subprocess.run(command(setting, width, height, output, source),
                       check=True, capture_output=True)
        with open(output, "rb") as handle:
            return handle.read()


def version():
    result = subprocess.run(["x264", "--version"], capture_output=True,
                            text=True, check=True)
    return result.stdout.splitlines()[0]

