# ----------------------------------------------------------------------------
# frame.py : link frame CRC, building and parsing
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config

ParsedFrame = namedtuple(
    "ParsedFrame", "sync_ok crossing tower status samples crc crc_ok")


def crc16_update(crc, value, bits=16):
    """Shift `bits` bits of value (MSB first) into a CRC-16/CCITT register."""
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16(halfwords, crc=0xFFFF):
    """CRC-16/CCITT-FALSE over 16-bit halfwords, MSB first."""
    for halfword in halfwords:
        crc = crc16_update(crc, halfword & 0xFFFF)
    return crc


def bytes_to_halfwords(data):
    """Pack an even number of bytes MSB first into halfwords."""
    data = bytes(data)
    if len(data) % 2:
        raise ValueError("odd byte count")
    return [(data[i] << 8) | data[i + 1] for i in range(0, len(data), 2)]


def frame_halfwords(words):
    """The 31 halfwords covered by the CRC of a 16-word frame."""
    halfwords = []
    for word in words[:15]:
        halfwords.append((word >> 16) & 0xFFFF)
        halfwords.append(word & 0xFFFF)
    halfwords.append((words[15] >> 16) & 0xFFFF)
    return halfwords


def frame_crc(words):
    """CRC that word 15 of these 16 words must carry."""
    return crc16(frame_halfwords(words))


def build_frame(crossing, tower, samples, status=(0, 0), crc_error=False,
                bad_sync=False):
    """Return the 16 words of one link frame.

    crossing is taken modulo 4096 (12-bit field), samples holds the 25
    crystal samples in row-major order.  crc_error inverts the CRC field,
    bad_sync replaces the sync pattern by its bitwise inverse.
    """
    if len(samples) != config.CRYSTALS:
        raise ValueError("a frame carries 25 samples")
    sync = config.SYNC
    if bad_sync:
        sync = ~config.SYNC & 0xFFFF
    words = [(sync << 16) | ((crossing & 0xFFF) << 4) | (tower & 0xF)]
    words.append(status[0] & 0xFFFFFFFF)
    words.append(status[1] & 0xFFFFFFFF)
    for j in range(12):
        high = samples[2 * j] & 0xFFFF
        low = samples[2 * j + 1] & 0xFFFF
        words.append((high << 16) | low)
    words.append((samples[24] & 0xFFFF) << 16)

    crc = frame_crc(words)
    if crc_error:
        crc ^= 0xFFFF
    words[15] |= crc
    return words


def frame_samples(words):
    """The 25 samples carried by words 3..15 of a frame."""
    samples = []
    for word in words[3:15]:
        samples.append((word >> 16) & 0xFFFF)
        samples.append(word & 0xFFFF)
    samples.append((words[15] >> 16) & 0xFFFF)
    return samples


def parse_frame(words):
    """Decode 16 words into a ParsedFrame (fields as received)."""
    crc = words[15] & 0xFFFF
    return ParsedFrame(
        sync_ok=((words[0] >> 16) & 0xFFFF) == config.SYNC,
        crossing=(words[0] >> 4) & 0xFFF,
        tower=words[0] & 0xF,
        status=(words[1], words[2]),
        samples=frame_samples(words),
        crc=crc,
        crc_ok=frame_crc(words) == crc)
