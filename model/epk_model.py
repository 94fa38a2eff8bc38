"""Reference model of the event packer: segment words in, decoded output stream out."""

SEGMENTS = 16
STRIP_COLUMNS = 128
FRAME_MASK = 0xFFFFFF


def hit_word(frame, row, column, sub, reserved=0):
    """Segment word of a hit; column is within the strip."""
    return ((frame & 63) << 25) | ((row & 0x7FF) << 14) | ((column & 0x7F) << 7) | ((sub & 15) << 3) | (reserved & 7)


def marker_word(frame, ignored=0):
    return (1 << 31) | ((frame & 63) << 25) | (ignored & 0x1FFFFFF)


class FrontEnd:
    """Tag check of one segment. Frames are kept as plain integers counted from the first marker's tag."""

    def __init__(self):
        self.synced = False
        self.frame = 0
        self.tag_errors = 0

    def take(self, word):
        """Classify one word: None when it is dropped, else (marker, frame, row, column, sub)."""
        marker = word >> 31
        tag = (word >> 25) & 63
        if not self.synced:
            if not marker:
                return None
            self.synced = True
            frame = tag
        else:
            offset = (tag - self.frame) & 63
            if offset >= 32:
                self.tag_errors += 1
                return None
            if offset:
                self.tag_errors += 1
            frame = self.frame + offset
        self.frame = frame + 1 if marker else frame
        return (bool(marker), frame, (word >> 14) & 0x7FF, (word >> 7) & 0x7F, (word >> 3) & 15)


def token_length(row, column, previous):
    """Token length of a hit against the previous hit of its frame, None at the frame's start."""
    if previous is None or previous[0] != row:
        return 32
    step = column - previous[1]
    if 0 <= step <= 7:
        return 8
    if 8 <= step <= 1023:
        return 16
    return 32


def merge(streams, enables=0xFFFF):
    """Expected output items for sixteen word lists sent after a reset.

    Items are ("header", number) and ("hit", row, global column, sub, token length). The merge stops where a
    joined segment runs out of words, as the block waits there for more. Returns (items, tag errors, hits).
    """
    front_ends = [FrontEnd() for _ in range(SEGMENTS)]
    queues = []
    for segment, words in enumerate(streams):
        kept = []
        for word in words:
            item = front_ends[segment].take(word)
            if item and enables >> segment & 1:
                kept.append(item)
        queues.append(kept)
    tag_errors = [front_end.tag_errors for front_end in front_ends]
    hits = [0] * SEGMENTS
    joined = [segment for segment in range(SEGMENTS) if enables >> segment & 1]
    if not joined or any(not queues[segment] for segment in joined):
        return [], tag_errors, hits

    # Start at the earliest first marker
    earliest = min(queues[segment][0][1] for segment in joined)
    if earliest & 63 == 63:
        raise ValueError("a start at tag 63 is left open by the specification; choose another first frame")
    frame = earliest + 1
    items = [("header", frame & FRAME_MASK)]
    heads = [0] * SEGMENTS
    for segment in joined:
        if queues[segment][0][1] < frame:
            heads[segment] = 1
    previous = None

    while all(heads[segment] < len(queues[segment]) for segment in joined):
        best = None
        for segment in joined:
            marker, word_frame, row, column, sub = queues[segment][heads[segment]]
            if word_frame < frame:
                raise AssertionError(f"segment {segment} holds a word of frame {word_frame} behind frame {frame}")
            if not marker and word_frame == frame and (best is None or row < best[0]):
                best = (row, segment)
        if best is None:
            for segment in joined:
                marker, word_frame = queues[segment][heads[segment]][:2]
                if marker and word_frame == frame:
                    heads[segment] += 1
            frame += 1
            items.append(("header", frame & FRAME_MASK))
            previous = None
            continue
        row, segment = best
        column = segment * STRIP_COLUMNS + queues[segment][heads[segment]][3]
        sub = queues[segment][heads[segment]][4]
        items.append(("hit", row, column, sub, token_length(row, column, previous)))
        previous = (row, column)
        heads[segment] += 1
        hits[segment] += 1
    return items, tag_errors, hits


def tokens(items):
    """(value, length) of each item's token."""
    coded = []
    previous = None
    for item in items:
        if item[0] == "header":
            coded.append(((0b1110 << 28) | (item[1] & FRAME_MASK), 32))
            previous = None
            continue
        _, row, column, sub, _ = item
        length = token_length(row, column, previous)
        if length == 8:
            value = ((column - previous[1]) << 4) | sub
        elif length == 16:
            value = (0b10 << 14) | ((column - previous[1]) << 4) | sub
        else:
            value = (0b110 << 29) | (row << 18) | (column << 7) | (sub << 3)
        coded.append((value, length))
        previous = (row, column)
    return coded


def pack(coded, breaks=()):
    """32-bit words of the tokens, most significant bit first. After each token index in breaks, and at the end,
    a partial word is filled with ones, as the packer does when it runs dry."""
    words = []
    bits = 0
    count = 0
    for index, (value, length) in enumerate(coded):
        bits = (bits << length) | value
        count += length
        while count >= 32:
            count -= 32
            words.append((bits >> count) & 0xFFFFFFFF)
            bits &= (1 << count) - 1
        if count and (index in breaks or index == len(coded) - 1):
            words.append(((bits << (32 - count)) | ((1 << (32 - count)) - 1)) & 0xFFFFFFFF)
            bits = 0
            count = 0
    return words


def decode(words):
    """Items of an output word stream. Raises ValueError on anything the token table does not allow."""
    data = bytearray()
    for word in words:
        data += word.to_bytes(4, "big")
    items = []
    previous = None
    position = 0
    while position < len(data):
        first = data[position]
        if first >> 4 == 0xF:
            end = (position // 4 + 1) * 4
            if position % 4 == 0 or any(byte != 0xFF for byte in data[position:end]):
                raise ValueError(f"bad padding in word {position // 4}")
            position = end
            continue
        length = 1 if first < 0x80 else 2 if first < 0xC0 else 4
        if position + length > len(data):
            raise ValueError("the stream ends inside a token")
        value = int.from_bytes(data[position:position + length], "big")
        position += length
        if length == 4 and first >> 4 == 0xE:
            if value >> 24 & 15:
                raise ValueError("a header with non-zero bits 27:24")
            items.append(("header", value & FRAME_MASK))
            previous = None
            continue
        if length == 4:
            if value & 7:
                raise ValueError("a 32-bit hit with non-zero bits 2:0")
            row, column, sub = value >> 18 & 0x7FF, value >> 7 & 0x7FF, value >> 3 & 15
        else:
            if previous is None:
                raise ValueError("a short token without a previous hit in the frame")
            step = value >> 4 & (7 if length == 1 else 0x3FF)
            row, column, sub = previous[0], previous[1] + step, value & 15
        if token_length(row, column, previous) != length * 8:
            raise ValueError(f"hit at row {row} column {column} coded in {length * 8} bits, not the shortest")
        items.append(("hit", row, column, sub, length * 8))
        previous = (row, column)
    return items
