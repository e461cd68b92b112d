# Host side of the link: packet builders, frame parser and range record bytes.

WRITE_HEADER = 0x40
READ_HEADER = 0x80
RECORD_HEADER = 0xA5
REPLY_LENGTH = 5
RECORD_LENGTH = 16

REGISTERS = {
    "CHIP_ID": 0x00,
    "CONTROL": 0x01,
    "STATUS": 0x02,
    "THRESHOLD": 0x03,
    "WINDOW_LENGTH": 0x04,
    "INTERP_GAIN": 0x05,
    "START_TOOTH": 0x06,
    "TABLE_ADDRESS": 0x07,
    "TABLE_DATA": 0x08,
    "CONFIG_COUNT": 0x09,
    "SWEEP_COUNT": 0x0A,
    "FFT_STATS": 0x0B,
}

CHIP_ID = 0x43414C31


def word_bytes(value, count):
    return bytes((value >> (8 * i)) & 0xFF for i in range(count))


# Register write: header, count N, then N+1 words least significant byte first
def write_packet(address, words):
    words = list(words)
    if not 1 <= len(words) <= 256:
        raise ValueError("a write carries 1 to 256 words")
    if not 0 <= address <= 0x3F:
        raise ValueError("register address out of range")
    packet = bytearray([WRITE_HEADER | address, len(words) - 1])
    for word in words:
        packet += word_bytes(word & 0xFFFFFFFF, 4)
    return bytes(packet)


# Register read: the header alone
def read_packet(address):
    if not 0 <= address <= 0x3F:
        raise ValueError("register address out of range")
    return bytes([READ_HEADER | address])


# Split the chip's output byte stream into replies and records
def parse_frames(stream):
    stream = bytes(stream)
    frames = []
    position = 0
    while position < len(stream):
        header = stream[position]
        if header == RECORD_HEADER:
            length = RECORD_LENGTH
        elif header & 0xC0 == WRITE_HEADER:
            length = REPLY_LENGTH
        else:
            raise ValueError(f"byte 0x{header:02X} at {position} starts no frame")
        if position + length > len(stream):
            raise ValueError(f"frame at {position} is cut short")
        body = stream[position:position + length]
        if length == REPLY_LENGTH:
            frames.append({
                "kind": "reply",
                "address": header & 0x3F,
                "value": int.from_bytes(body[1:5], "little"),
                "bytes": body,
            })
        else:
            frames.append({
                "kind": "record",
                "sequence": body[1],
                "flags": body[2],
                "config_count": body[3],
                "teeth": int.from_bytes(body[4:6], "little"),
                "exponent": body[6],
                "position": int.from_bytes(body[7:10], "little"),
                "phase": int.from_bytes(body[10:12], "little"),
                "range": int.from_bytes(body[12:16], "little"),
                "bytes": body,
            })
        position += length
    return frames


# Range record as sent; flags are the link's own (bit 0 tables_invalid), ORed with the estimator's
def record_bytes(sequence, flags, config_count, fields):
    all_flags = (flags | fields.get("flags", 0)) & 0x0F
    record = bytearray([RECORD_HEADER, sequence & 0xFF, all_flags, config_count & 0xFF])
    record += word_bytes(fields["teeth"] & 0x7FF, 2)
    record += word_bytes(fields["exponent"] & 0x1F, 1)
    record += word_bytes(fields["position"] & 0x1FFFFF, 3)
    record += word_bytes(fields["phase"] & 0xFFFF, 2)
    record += word_bytes(fields["range"] & 0xFFFFFFFF, 4)
    return bytes(record)
