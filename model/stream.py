"""Packet parsing and loading rules of the correspondence stream, and the result stream."""

CONFIG_BEATS = 7
MAX_RECORDS = 1024
MASK32 = (1 << 32) - 1

# load error bits, in header summary order 27 to 29
LOAD_SHORT = 1
LOAD_SURPLUS = 2
LOAD_CONFIG = 4


def config_words(beats):
    """The 28 words of a configuration packet, beat * 4 + word."""
    words = []
    for beat in beats[:CONFIG_BEATS]:
        for index in range(4):
            words.append((beat >> (32 * index)) & MASK32)
    return words


def split_packets(beats):
    """Group (tuser, tlast, tdata) beats into packets; the first beat's tuser types a packet."""
    packets = []
    current = []
    for tuser, tlast, tdata in beats:
        current.append((tuser, tdata))
        if tlast:
            packets.append(current)
            current = []
    return packets, current


def load_problems(beats):
    """Apply the loading rules. Returns (problems, orphan_errors).

    Each problem is (config_words, records, load_errors). orphan_errors counts
    error events that belong to no problem.
    """
    packets, _ = split_packets(beats)
    problems = []
    orphan_errors = 0
    shadow = None
    shadow_errors = 0
    for packet in packets:
        is_config = packet[0][0] == 1
        data = [tdata for _, tdata in packet]
        if is_config:
            if len(data) < CONFIG_BEATS:
                orphan_errors += 1
                continue
            errors = 0
            if len(data) > CONFIG_BEATS:
                errors |= LOAD_CONFIG
            if shadow is not None:
                errors |= LOAD_CONFIG
            shadow = config_words(data)
            shadow_errors = errors
            continue
        if shadow is None:
            orphan_errors += 1
            continue
        count = shadow[24] & 0x7FF
        received = len(data)
        limit = min(count, MAX_RECORDS)
        errors = shadow_errors
        if received > limit:
            errors |= LOAD_SURPLUS
        if received < count:
            errors |= LOAD_SHORT
        used = min(limit, received)
        problems.append((shadow, data[:used], errors))
        shadow = None
        shadow_errors = 0
    return problems, orphan_errors


def result_beats(header_beats, entries):
    """The result packet: four header beats, then two entries a beat."""
    beats = []
    for beat in header_beats:
        beats.append([1, 0, beat])
    for index in range(0, len(entries), 2):
        low = entries[index]
        high = entries[index + 1] if index + 1 < len(entries) else 0
        beats.append([0, 0, (high << 64) | low])
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]
