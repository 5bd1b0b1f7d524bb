"""Emulation prevention, window truncation and the slice header."""


def emulation_prevention(data):
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def remove_emulation_prevention(data):
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


ENTRY_OFFSET_LEN_CODE = [0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0]


def header_bits(prefix, prefix_bits, lengths, mask):
    bits = [(prefix[i >> 3] >> (7 - (i & 7))) & 1 for i in range(prefix_bits)]
    active = [tile for tile in range(8) if (mask >> tile) & 1]
    # NumEntryPoints is the number of tiles less one; with none, the entry point syntax is absent
    if len(active) > 1:
        bits += ENTRY_OFFSET_LEN_CODE
    for tile in active[:-1]:
        offset = lengths[tile] - 1
        bits += [(offset >> (31 - position)) & 1 for position in range(32)]
    bits.append(1)
    while len(bits) % 8:
        bits.append(0)
    return bits


def slice_header(prefix, prefix_bits, lengths, mask):
    """Header bytes after emulation prevention; lengths are after emulation prevention."""
    bits = header_bits(prefix, prefix_bits, lengths, mask)
    raw = bytes(int("".join(map(str, bits[i:i + 8])), 2) for i in range(0, len(bits), 8))
    return emulation_prevention(raw)
