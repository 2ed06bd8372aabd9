from bse_model import code_block, split_word, status_word, word

MAX_BLOCK = 32768


def header_word(length, origin, crc, tag):
    if not 1 <= length <= MAX_BLOCK:
        raise ValueError('block length %d outside 1..%d' % (length, MAX_BLOCK))
    return (crc & 0xFFFFFFFF) | ((origin & 0x7FFF) << 32) | ((length - 1) << 47) | ((tag & 3) << 62)


def config_beat(enables, stream_id, tlast=1):
    return word((enables & 0xF) | ((stream_id & 0x3F) << 8), tuser=1, tlast=tlast)


def data_beats(data):
    beats = []
    for k in range(0, len(data), 8):
        beats.append(word(int.from_bytes(bytes(data[k:k + 8]), 'little')))
    return beats


def block_beats(data, origin, crc, tag):
    beats = [word(header_word(len(data), origin, crc, tag))]
    beats += data_beats(data)
    beats[-1] |= 1 << 64
    return beats


def header_only_beat(length, origin, crc, tag):
    return word(header_word(length, origin, crc, tag), tlast=1)


def config_error_word(stream_id):
    return status_word(stream_id=stream_id, flag_config=True)


class PacketModel:
    """Dispatcher and arbiter seen from the ports: output words in input order."""

    def __init__(self, engines=4):
        if not 2 <= engines <= 4:
            raise ValueError('engines must be 2..4')
        self.built = (1 << engines) - 1
        self.enables = self.built
        self.stream_id = 0
        self.words = []
        self.blocks = []
        self.state = 'idle'
        self.header = None
        self.bytes = bytearray()
        self.needed = 0

    def push(self, beat):
        tuser, tlast, data = split_word(beat)

        if self.state == 'discard':
            if tlast:
                self.state = 'idle'
            return

        if self.state == 'idle':
            if tuser:
                self._configure(data)
                return
            self._start(data)
            if tlast:
                self._header_only()
            return

        # data beat of an open block packet, tuser is not looked at here
        self.bytes += data.to_bytes(8, 'little')
        self.needed -= 1
        if self.needed == 0:
            self._finish(flag_len=not tlast)
            if not tlast:
                self.state = 'discard'
        elif tlast:
            self._finish(flag_len=True)

    def _configure(self, data):
        enables = data & 0xF & self.built
        if enables == 0:
            self.words.append(config_error_word(self.stream_id))
            self.blocks.append(None)
            return
        self.enables = enables
        self.stream_id = (data >> 8) & 0x3F

    def _start(self, data):
        self.header = {
            'crc': data & 0xFFFFFFFF,
            'origin': (data >> 32) & 0x7FFF,
            'length': ((data >> 47) & 0x7FFF) + 1,
            'tag': (data >> 62) & 3,
            'stream_id': self.stream_id,
        }
        self.bytes = bytearray()
        self.needed = (self.header['length'] + 7) // 8
        self.state = 'block'

    def _header_only(self):
        h = self.header
        self.words.append(status_word(stream_id=h['stream_id'], tag=h['tag'], flag_len=True,
                                      flag_origin=h['origin'] >= h['length']))
        self.blocks.append(dict(h, data=None, flag_len=True, header_only=True, words=1))
        self.state = 'idle'

    def _finish(self, flag_len):
        h = self.header
        n = h['length']
        block = bytes(self.bytes[:n]) + bytes(max(0, n - len(self.bytes)))
        out = code_block(block, h['origin'], h['crc'], h['tag'], h['stream_id'],
                         flag_len=flag_len, flag_origin=h['origin'] >= n)
        self.words += out
        self.blocks.append(dict(h, data=block, flag_len=flag_len, header_only=False, words=len(out)))
        self.state = 'idle'


def expected_words(beats, engines=4):
    model = PacketModel(engines)
    for beat in beats:
        model.push(beat)
    return model.words
