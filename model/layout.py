E8, E16, E32, MASK, UNKNOWN = 0, 1, 2, 3, 4
NAMES = {E8: 'e8', E16: 'e16', E32: 'e32', MASK: 'mask', UNKNOWN: 'unknown'}


def of_bytes(eb):
    return {1: E8, 2: E16, 4: E32}[eb]


def _byte_map(eb):
    """Byte o of a 32-byte chunk goes to (lane, byte within the lane's 64-bit word)."""
    table = []
    for o in range(32):
        element = o // eb
        table.append((element % 4, eb * (element // 4) + o % eb))
    return table


BYTE_MAPS = {E8: _byte_map(1), E16: _byte_map(2), E32: _byte_map(4)}


def split(chunk, layout):
    """32-byte chunk (int, little endian) to four lane words of 64 bits."""
    words = [0, 0, 0, 0]
    if layout == MASK:
        for b in range(256):
            if (chunk >> b) & 1:
                words[b % 4] |= 1 << (b // 4)
        return words
    for o, (lane, pos) in enumerate(BYTE_MAPS[layout]):
        words[lane] |= ((chunk >> (8 * o)) & 0xFF) << (8 * pos)
    return words


def join(words, layout):
    """Four lane words of 64 bits to a 32-byte chunk."""
    chunk = 0
    if layout == MASK:
        for b in range(256):
            if (words[b % 4] >> (b // 4)) & 1:
                chunk |= 1 << b
        return chunk
    for o, (lane, pos) in enumerate(BYTE_MAPS[layout]):
        chunk |= ((words[lane] >> (8 * pos)) & 0xFF) << (8 * o)
    return chunk


def split_strobes(strobes, layout):
    """32 byte strobes to four lane strobes of 8 bits."""
    lanes = [0, 0, 0, 0]
    table = BYTE_MAPS[E8 if layout == MASK else layout]
    for o, (lane, pos) in enumerate(table):
        if (strobes >> o) & 1:
            lanes[lane] |= 1 << pos
    return lanes


def join_strobes(lanes, layout):
    strobes = 0
    for o, (lane, pos) in enumerate(BYTE_MAPS[layout]):
        if (lanes[lane] >> pos) & 1:
            strobes |= 1 << o
    return strobes
