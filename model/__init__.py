"""Reference model of the willamette-etx CAVLC to CABAC transcoder."""

from .bits import (BitReader, BitWriter, add_emulation_prevention,
                   remove_emulation_prevention, split_byte_stream)
from .transcoder import (TranscodeResult, packets_to_beats, transcode_beats,
                         transcode_packets, transcode_stream)

__all__ = [
    "BitReader", "BitWriter", "add_emulation_prevention",
    "remove_emulation_prevention", "split_byte_stream", "TranscodeResult",
    "packets_to_beats", "transcode_beats", "transcode_packets",
    "transcode_stream",
]
