"""Reference model of a Marten-RSI partition, fed frames and host accesses in the order they take effect."""

MASK56 = (1 << 56) - 1
MASK64 = (1 << 64) - 1

PORT_ID = 0x52534931
TOP_ID = 0x52534954

STASH_ENTRIES = 2
DEST_ENTRIES = 8

# register word addresses
ID = 0x000
CONTROL = 0x001
STATUS = 0x002
TIME_STEP = 0x003
TABLE_CMD = 0x004
TABLE_DATA0 = 0x005
COUNTER_CMD = 0x009
FRAMES_LO = 0x00A
FRAMES_HI = 0x00B
OCTETS_LO = 0x00C
OCTETS_HI = 0x00D
COUNTER_STATUS = 0x00E
ECC_INJECT = 0x00F
FRAMES_OUT = 0x010
RUNT_DROPS = 0x011
FIFO_DROPS = 0x012
ABORTS = 0x013
MISSES = 0x014
ECC_CORRECTED = 0x015
ECC_UNCORRECTABLE = 0x016

EVENT_REGISTERS = {
    FRAMES_OUT: "frames_out",
    RUNT_DROPS: "runt_drops",
    FIFO_DROPS: "fifo_drops",
    ABORTS: "aborts",
    MISSES: "misses",
    ECC_CORRECTED: "ecc_corrected",
    ECC_UNCORRECTABLE: "ecc_uncorrectable",
}

TOP_STATUS = 0x001
SCRATCH = 0x002
RESET_EVENTS = 0x003

KEY_NULL = 1
KEY_SOURCE = 2
KEY_IP = 3

TARGET_WAY0 = 0
TARGET_WAY1 = 1
TARGET_STASH = 2
TARGET_DEST = 3

MIN_FRAME = 64
MAX_LENGTH = 16383


# hashes

def crc8(value, width, polynomial):
    crc = 0
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= polynomial
    return crc


def key_vector(key_type, key):
    return (key_type << 114) | key


def hash0(key_type, key):
    return crc8(key_vector(key_type, key), 116, 0x07)


def hash1(key_type, key):
    return crc8(key_vector(key_type, key), 116, 0x2F)


# hsiao (64,56)

HSIAO_COLUMNS = [value for value in range(256) if bin(value).count("1") == 3]
assert len(HSIAO_COLUMNS) == 56 and HSIAO_COLUMNS[0] == 0x07 and HSIAO_COLUMNS[-1] == 0xE0


def hsiao_check(data):
    check = 0
    for bit in range(56):
        if (data >> bit) & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def hsiao_encode(data):
    data &= MASK56
    return data | (hsiao_check(data) << 56)


def hsiao_decode(word):
    """Returns (data, state) with state 'clean', 'corrected' or 'uncorrectable'."""
    data = word & MASK56
    syndrome = hsiao_check(data) ^ (word >> 56)
    if syndrome == 0:
        return data, "clean"
    if syndrome in HSIAO_COLUMNS:
        return data ^ (1 << HSIAO_COLUMNS.index(syndrome)), "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    return data, "uncorrectable"


def poison_word(data):
    return (data & MASK56) | ((hsiao_check(data & MASK56) ^ 0x03) << 56)


# parsing

def field(header, start, size):
    value = 0
    for index in range(start, start + size):
        value = (value << 8) | header[index]
    return value


def parse(header):
    """Parses the first 46 bytes of a frame of 64 bytes or more."""
    result = {}
    result["dmac"] = field(header, 0, 6)
    result["smac"] = field(header, 6, 6)
    vid = 0
    pcp = 0
    offset = 12
    tags = 0
    while tags < 2 and field(header, offset, 2) in (0x8100, 0x88A8):
        if tags == 0:
            tci = field(header, offset + 2, 2)
            pcp = tci >> 13
            vid = tci & 0xFFF
        tags += 1
        offset += 4
    result["vid"] = vid
    result["pcp"] = pcp
    result["ethertype"] = field(header, offset, 2)
    ip = offset + 2
    candidate = (
        result["ethertype"] == 0x0800
        and header[ip] == 0x45
        and (field(header, ip + 6, 2) & 0x3FFF) == 0
        and header[ip + 9] == 17
    )
    result["ip_candidate"] = candidate
    result["dscp"] = header[ip + 1] >> 2
    result["source_ip"] = field(header, ip + 12, 4)
    result["destination_ip"] = field(header, ip + 16, 4)
    result["source_port"] = field(header, ip + 20, 2)
    result["destination_port"] = field(header, ip + 22, 2)
    return result


def null_key(dmac, vid):
    return (dmac << 12) | vid


def source_key(smac, vid):
    return (smac << 12) | vid


def ip_key(source_ip, destination_ip, source_port, destination_port, dscp, tag):
    return ((source_ip << 82) | (destination_ip << 50) | (source_port << 34)
            | (destination_port << 18) | (dscp << 12) | tag)


def entry_word(key_type, stream, queue, key):
    return (key_type << 126) | (stream << 117) | (queue << 114) | key


def entry_fields(word):
    return word >> 126, (word >> 117) & 0x1FF, (word >> 114) & 7, word & ((1 << 114) - 1)


def dest_word(valid, dmac, vid, tag):
    return (valid << 127) | (tag << 60) | (vid << 48) | dmac


def pack_descriptor_high(stream, queue, length, hit, key_type, error, vid, pcp, ethertype, ip_formed):
    """Descriptor bits [125:64], i.e. everything but the timestamp."""
    return (stream | (queue << 9) | (length << 12) | (hit << 26) | (key_type << 27)
            | (error << 29) | (vid << 30) | (pcp << 42) | (ethertype << 45) | (ip_formed << 61))


class Port:
    def __init__(self):
        self.reset()

    def reset(self):
        self.way = [[0] * 256, [0] * 256]
        self.stash = [0] * STASH_ENTRIES
        self.dest = [0] * DEST_ENTRIES
        self.frames = [hsiao_encode(0)] * 512
        self.octets = [hsiao_encode(0)] * 512
        self.control = 0
        self.time_step = 1
        self.table_cmd = 0
        self.table_data = [0, 0, 0, 0]
        self.counter_cmd = 0
        self.result = [0, 0, 0, 0, 0]
        self.ecc_inject = 0
        self.events = {name: 0 for name in EVENT_REGISTERS.values()}

    # lookup

    def probe(self, key_type, key):
        """Returns the matching entry word of one key, or None."""
        candidates = [self.way[0][hash0(key_type, key)], self.way[1][hash1(key_type, key)]]
        candidates += self.stash
        for word in candidates:
            if word >> 126 == key_type and word & ((1 << 114) - 1) == key:
                return word
        return None

    def destination_tag(self, dmac, vid):
        for word in self.dest:
            if word >> 127 and word & ((1 << 48) - 1) == dmac and (word >> 48) & 0xFFF == vid:
                return (word >> 60) & 0xFFF
        return None

    def frame(self, header, length, error, views=None, destination=None):
        """One frame that ends normally.  Returns (descriptor high bits, counted) or None for a runt.
        For a frame whose reads straddle a table write, views maps a key type to the port whose
        stream table that key's probe reads, and destination is the port whose destination table
        the frame reads."""
        length = min(length, MAX_LENGTH)
        if length < MIN_FRAME:
            self.events["runt_drops"] += 1
            return None
        fields = parse(header)
        keys = []
        tag = None
        if fields["ip_candidate"]:
            tag = (destination or self).destination_tag(fields["dmac"], fields["vid"])
        if tag is not None:
            keys.append((KEY_IP, ip_key(fields["source_ip"], fields["destination_ip"],
                                        fields["source_port"], fields["destination_port"],
                                        fields["dscp"], tag)))
        keys.append((KEY_NULL, null_key(fields["dmac"], fields["vid"])))
        keys.append((KEY_SOURCE, source_key(fields["smac"], fields["vid"])))
        match = None
        for key_type, key in keys:
            match = (views or {}).get(key_type, self).probe(key_type, key)
            if match is not None:
                break
        if match is None:
            hit, key_type, stream, queue = 0, 0, 0, self.control & 7
            self.events["misses"] += 1
        else:
            key_type, stream, queue, _ = entry_fields(match)
            hit = 1
        if error:
            queue = self.control & 7
        self.events["frames_out"] += 1
        counted = hit and not error
        if counted:
            self.count(stream, length)
        high = pack_descriptor_high(stream, queue, length, hit, key_type, int(bool(error)),
                                    fields["vid"], fields["pcp"], fields["ethertype"],
                                    int(tag is not None))
        return high, counted

    def abort(self):
        self.events["aborts"] += 1

    # counters

    def read_word(self, word):
        data, state = hsiao_decode(word)
        if state == "corrected":
            self.events["ecc_corrected"] += 1
        elif state == "uncorrectable":
            self.events["ecc_uncorrectable"] += 1
        return data, state

    def store(self, which, stream, word):
        inject = self.ecc_inject
        selected = "octets" if (inject >> 18) & 1 else "frames"
        if which == selected and inject & (3 << 16):
            if (inject >> 16) & 1:
                word ^= 1 << (inject & 0x3F)
            if (inject >> 17) & 1:
                word ^= 1 << ((inject >> 8) & 0x3F)
            self.ecc_inject = inject & ~(3 << 16)
        getattr(self, which)[stream] = word

    def count(self, stream, length):
        for which, increment in (("frames", 1), ("octets", length)):
            data, state = self.read_word(getattr(self, which)[stream])
            if state == "uncorrectable":
                self.store(which, stream, poison_word(data))
            else:
                self.store(which, stream, hsiao_encode(data + increment))

    def counter_command(self, value):
        stream = value & 0x1FF
        clear = (value >> 16) & 1
        frames, frames_state = self.read_word(self.frames[stream])
        octets, octets_state = self.read_word(self.octets[stream])
        status = ((frames_state == "corrected") | ((frames_state == "uncorrectable") << 1)
                  | ((octets_state == "corrected") << 2) | ((octets_state == "uncorrectable") << 3))
        self.result = [frames & 0xFFFFFFFF, frames >> 32, octets & 0xFFFFFFFF, octets >> 32, status]
        if clear:
            self.store("frames", stream, hsiao_encode(0))
            self.store("octets", stream, hsiao_encode(0))

    # host access

    def table_command(self, value):
        index = value & 0xFF
        target = (value >> 8) & 3
        write = (value >> 12) & 1
        data = sum(word << (32 * position) for position, word in enumerate(self.table_data))
        if target == TARGET_STASH and index >= STASH_ENTRIES:
            return 1
        if target == TARGET_DEST and index >= DEST_ENTRIES:
            return 1
        if target in (TARGET_WAY0, TARGET_WAY1):
            table = self.way[target]
        elif target == TARGET_STASH:
            table = self.stash
        else:
            table = self.dest
            data &= (1 << 127) | ((1 << 72) - 1)
        if write:
            table[index] = data
        else:
            self.table_data = [(table[index] >> (32 * position)) & 0xFFFFFFFF for position in range(4)]
        return 0

    def write(self, register, value):
        """Returns the error flag of the response."""
        if register in EVENT_REGISTERS:
            self.events[EVENT_REGISTERS[register]] = 0
        elif register == CONTROL:
            self.control = value & 7
        elif register == TIME_STEP:
            self.time_step = value
        elif register == TABLE_CMD:
            self.table_cmd = value & 0x13FF
            return self.table_command(value)
        elif TABLE_DATA0 <= register <= TABLE_DATA0 + 3:
            self.table_data[register - TABLE_DATA0] = value
        elif register == COUNTER_CMD:
            self.counter_cmd = value & 0x101FF
            self.counter_command(value)
        elif register == ECC_INJECT:
            self.ecc_inject = value & 0x73F3F
        elif register in (ID, STATUS, FRAMES_LO, FRAMES_HI, OCTETS_LO, OCTETS_HI, COUNTER_STATUS):
            pass
        else:
            return 1
        return 0

    def read(self, register):
        """Returns (data, error flag)."""
        if register == ID:
            return PORT_ID, 0
        if register == CONTROL:
            return self.control, 0
        if register == STATUS:
            return 1, 0
        if register == TIME_STEP:
            return self.time_step, 0
        if register == TABLE_CMD:
            return self.table_cmd, 0
        if TABLE_DATA0 <= register <= TABLE_DATA0 + 3:
            return self.table_data[register - TABLE_DATA0], 0
        if register == COUNTER_CMD:
            return self.counter_cmd, 0
        if FRAMES_LO <= register <= COUNTER_STATUS:
            return self.result[register - FRAMES_LO], 0
        if register == ECC_INJECT:
            return self.ecc_inject, 0
        if register in EVENT_REGISTERS:
            return self.events[EVENT_REGISTERS[register]] & 0xFFFFFFFF, 0
        return 0, 1


def probe_cycles(gaps):
    """Cycles after the start beat in which the null, source and ip keys read the stream table,
    for a frame with gaps[i] idle cycles after beat i."""
    return {KEY_NULL: 2, KEY_SOURCE: 3, KEY_IP: 4 + sum(gaps[:2])}


def destination_cycle(gaps):
    """Cycle after the start beat in which a frame reads the destination table: that of its beat 2
    at the pins, two cycles before its ip key reads the stream table.  The ip key and its tag both
    come from this one read."""
    return 2 + sum(gaps[:2])


# masks of the defined bits of each register, for reads

READ_MASKS = {
    CONTROL: 0x7,
    STATUS: 0x1,
    TABLE_CMD: 0x13FF,
    COUNTER_CMD: 0x101FF,
    FRAMES_HI: 0xFFFFFF,
    OCTETS_HI: 0xFFFFFF,
    COUNTER_STATUS: 0xF,
    ECC_INJECT: 0x73F3F,
}


def read_mask(register):
    return READ_MASKS.get(register, 0xFFFFFFFF)
