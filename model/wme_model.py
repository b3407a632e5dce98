# Cambrils-WME reference model

OTHER, MAIN, VARIANT_A, VARIANT_B, SPLICE = range(5)
CLASS_NAMES = ("OTHER", "MAIN", "A", "B", "SPLICE")

PACKET_SIZE = 188
PAYLOAD_SIZE = 184
VARIANT_LIMIT = 1024
SPS_CAP = 96
PPS_CAP = 32
SLICE_CAP = 64
SPS_IDS = 32
PPS_IDS = 128

HIGH_PROFILES = {100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135}

ADDR_ID = 0x00
ADDR_MARK = 0x01
ADDR_SCRATCH = 0x02
LANE_CTRL = 0x0
LANE_PID_MAIN = 0x1
LANE_PID_A = 0x2
LANE_PID_B = 0x3
LANE_PID_SPLICE = 0x4
LANE_STATUS = 0x8
LANE_SEGMENTS = 0x9
LANE_ERRORS0 = 0xA
LANE_ERRORS1 = 0xB


def lane_base(lane):
    return 0x10 * (lane + 1)


class NeedMore(Exception):
    pass


class Illegal(Exception):
    pass


class BitReader:
    def __init__(self, data, position=0):
        self.data = data
        self.position = position

    def bit(self):
        if self.position >= len(self.data) * 8:
            raise NeedMore()
        value = (self.data[self.position >> 3] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return value

    def u(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value

    def ue(self):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
            if zeros > 31:
                raise Illegal("Exp-Golomb code longer than 32 bits")
        return (1 << zeros) - 1 + self.u(zeros)

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code & 1 else -(code // 2)


def bits_of(data):
    return [(byte >> (7 - k)) & 1 for byte in data for k in range(8)]


def bytes_of(bits):
    assert len(bits) % 8 == 0
    return [int("".join(str(b) for b in bits[k:k + 8]), 2) for k in range(0, len(bits), 8)]


def ue_bits(value):
    code = value + 1
    width = code.bit_length()
    return [0] * (width - 1) + [(code >> (width - 1 - k)) & 1 for k in range(width)]


def insert_emulation_prevention(data):
    out = []
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0

    # end with 03 after a final zero byte, as H.264 7.4.1 asks of an RBSP ending in cabac_zero_words
    if out and out[-1] == 0:
        out.append(3)
    return out


def emulation_prevention_count(data):
    return len(insert_emulation_prevention(data)) - len(data)


def remove_emulation_prevention(data):
    out = []
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return out


# parameter sets

def parse_sps(rbsp):
    reader = BitReader(rbsp, 8)
    profile_idc = reader.u(8)
    reader.u(8)
    reader.u(8)
    sps_id = reader.ue()
    if sps_id >= SPS_IDS:
        raise Illegal("seq_parameter_set_id above 31")
    chroma_format_idc = 1
    separate_colour_plane = 0
    if profile_idc in HIGH_PROFILES:
        chroma_format_idc = reader.ue()
        if chroma_format_idc > 3:
            raise Illegal("chroma_format_idc")
        if chroma_format_idc == 3:
            separate_colour_plane = reader.u(1)
        reader.ue()
        reader.ue()
        reader.u(1)
        if reader.u(1):
            for index in range(8 if chroma_format_idc != 3 else 12):
                if reader.u(1):
                    size = 16 if index < 6 else 64
                    last_scale = 8
                    next_scale = 8
                    for _ in range(size):
                        if next_scale != 0:
                            delta = reader.se()
                            next_scale = (last_scale + delta + 256) % 256
                        last_scale = last_scale if next_scale == 0 else next_scale
    log2_max_frame_num_minus4 = reader.ue()
    if log2_max_frame_num_minus4 > 12:
        raise Illegal("log2_max_frame_num_minus4")
    pic_order_cnt_type = reader.ue()
    if pic_order_cnt_type > 2:
        raise Illegal("pic_order_cnt_type")
    log2_max_poc_lsb_minus4 = 0
    delta_pic_order_always_zero = 0
    if pic_order_cnt_type == 0:
        log2_max_poc_lsb_minus4 = reader.ue()
        if log2_max_poc_lsb_minus4 > 12:
            raise Illegal("log2_max_pic_order_cnt_lsb_minus4")
    elif pic_order_cnt_type == 1:
        delta_pic_order_always_zero = reader.u(1)
        reader.se()
        reader.se()
        cycle = reader.ue()
        if cycle > 255:
            raise Illegal("num_ref_frames_in_pic_order_cnt_cycle")
        for _ in range(cycle):
            reader.se()
    reader.ue()
    reader.u(1)
    reader.ue()
    reader.ue()
    frame_mbs_only = reader.u(1)
    fields = {
        "sps_id": sps_id,
        "chroma_format_idc": chroma_format_idc,
        "separate_colour_plane": separate_colour_plane,
        "log2_max_frame_num_minus4": log2_max_frame_num_minus4,
        "pic_order_cnt_type": pic_order_cnt_type,
        "log2_max_poc_lsb_minus4": log2_max_poc_lsb_minus4,
        "delta_pic_order_always_zero": delta_pic_order_always_zero,
        "frame_mbs_only": frame_mbs_only,
    }
    return fields, reader.position


def parse_pps(rbsp):
    reader = BitReader(rbsp, 8)
    pps_id = reader.ue()
    if pps_id >= PPS_IDS:
        raise Illegal("pic_parameter_set_id above 127")
    sps_id = reader.ue()
    if sps_id >= SPS_IDS:
        raise Illegal("seq_parameter_set_id above 31")
    entropy = reader.u(1)
    bottom_field_pic_order = reader.u(1)
    slice_groups_minus1 = reader.ue()
    fields = {
        "pps_id": pps_id,
        "sps_id": sps_id,
        "entropy": entropy,
        "bottom_field_pic_order": bottom_field_pic_order,
        "slice_groups_minus1": slice_groups_minus1,
    }
    # Decoding stops at a slice-group PPS because no slice naming it is supported.
    if slice_groups_minus1 > 0:
        return fields, reader.position
    fields["num_ref_idx_l0_default"] = reader.ue()
    fields["num_ref_idx_l1_default"] = reader.ue()
    if fields["num_ref_idx_l0_default"] > 31 or fields["num_ref_idx_l1_default"] > 31:
        raise Illegal("num_ref_idx default above 31")
    fields["weighted_pred"] = reader.u(1)
    fields["weighted_bipred_idc"] = reader.u(2)
    if fields["weighted_bipred_idc"] == 3:
        raise Illegal("weighted_bipred_idc")
    reader.se()
    reader.se()
    reader.se()
    fields["deblocking_filter_control_present"] = reader.u(1)
    reader.u(1)
    fields["redundant_pic_cnt_present"] = reader.u(1)
    return fields, reader.position


def parse_slice_header(rbsp, find_pps, find_sps, cap=SLICE_CAP):
    """Return (end of first_mb_in_slice, end of header, supported)."""
    data = rbsp[:cap]
    if not data:
        return 0, 0, False
    nal_type = data[0] & 0x1F
    ref_idc = (data[0] >> 5) & 3
    if nal_type not in (1, 5):
        return 0, 0, False
    reader = BitReader(data, 8)
    first_mb_end = 0
    try:
        reader.ue()
        first_mb_end = reader.position
        slice_type = reader.ue()
        if slice_type > 9:
            raise Illegal("slice_type")
        kind = slice_type % 5
        pps_id = reader.ue()
        lookup_byte = (reader.position - 1) >> 3
        pps = find_pps(pps_id, lookup_byte) if pps_id < PPS_IDS else None
        if pps is None or pps["slice_groups_minus1"] > 0 or not pps["entropy"]:
            raise Illegal("PPS")
        sps = find_sps(pps["sps_id"], lookup_byte)
        if sps is None:
            raise Illegal("SPS")

        # picture identification
        if sps["separate_colour_plane"]:
            reader.u(2)
        reader.u(sps["log2_max_frame_num_minus4"] + 4)
        field_pic = 0
        if not sps["frame_mbs_only"]:
            field_pic = reader.u(1)
            if field_pic:
                reader.u(1)
        if nal_type == 5:
            reader.ue()
        if sps["pic_order_cnt_type"] == 0:
            reader.u(sps["log2_max_poc_lsb_minus4"] + 4)
            if pps["bottom_field_pic_order"] and not field_pic:
                reader.se()
        if sps["pic_order_cnt_type"] == 1 and not sps["delta_pic_order_always_zero"]:
            reader.se()
            if pps["bottom_field_pic_order"] and not field_pic:
                reader.se()
        if pps["redundant_pic_cnt_present"]:
            reader.ue()

        # reference counts
        if kind == 1:
            reader.u(1)
        count_l0 = pps["num_ref_idx_l0_default"]
        count_l1 = pps["num_ref_idx_l1_default"]
        if kind in (0, 1, 3):
            if reader.u(1):
                count_l0 = reader.ue()
                if kind == 1:
                    count_l1 = reader.ue()
        if count_l0 > 31 or count_l1 > 31:
            raise Illegal("num_ref_idx_active_minus1 above 31")

        # ref_pic_list_modification
        if kind not in (2, 4):
            for _ in range(2 if kind == 1 else 1):
                if reader.u(1):
                    while True:
                        operation = reader.ue()
                        if operation > 3:
                            raise Illegal("modification_of_pic_nums_idc")
                        if operation == 3:
                            break
                        reader.ue()

        # pred_weight_table
        if (pps["weighted_pred"] and kind in (0, 3)) or (pps["weighted_bipred_idc"] == 1 and kind == 1):
            chroma_array_type = 0 if sps["separate_colour_plane"] else sps["chroma_format_idc"]
            reader.ue()
            if chroma_array_type:
                reader.ue()
            counts = [count_l0, count_l1] if kind == 1 else [count_l0]
            for count in counts:
                for _ in range(count + 1):
                    if reader.u(1):
                        reader.se()
                        reader.se()
                    if chroma_array_type and reader.u(1):
                        for _ in range(4):
                            reader.se()

        # dec_ref_pic_marking
        if ref_idc:
            if nal_type == 5:
                reader.u(1)
                reader.u(1)
            elif reader.u(1):
                while True:
                    operation = reader.ue()
                    if operation > 6:
                        raise Illegal("memory_management_control_operation")
                    if operation == 0:
                        break
                    if operation in (1, 3):
                        reader.ue()
                    if operation == 2:
                        reader.ue()
                    if operation in (3, 6):
                        reader.ue()
                    if operation == 4:
                        reader.ue()

        # entropy, quantizer and deblocking
        if kind not in (2, 4):
            reader.ue()
        reader.se()
        if kind in (3, 4):
            if kind == 3:
                reader.u(1)
            reader.se()
        if pps["deblocking_filter_control_present"]:
            if reader.ue() != 1:
                reader.se()
                reader.se()
        header_end = reader.position

        # cabac_alignment_one_bit
        while reader.position % 8:
            if reader.bit() != 1:
                raise Illegal("cabac_alignment_one_bit")
        return first_mb_end, header_end, True
    except (NeedMore, Illegal):
        return first_mb_end, 0, False


def rewrite_slice(rbsp, first_mb_end, header_end, address):
    header_bits = bits_of(rbsp)[first_mb_end:header_end]
    bits = ue_bits(address) + header_bits
    while len(bits) % 8:
        bits.append(1)
    new_rbsp = bytes_of(bits) + list(rbsp[(header_end + 7) // 8:])
    return [0, 0, 1, rbsp[0]] + insert_emulation_prevention(new_rbsp)


# NAL layer

class NalUnit:
    def __init__(self, klass, start_index):
        self.klass = klass
        self.start_index = start_index
        self.rbsp = []
        self.available = []
        self.pending_zeros = 0
        self.ended = False
        self.end_index = None
        self.parameter_set_done = True

    @property
    def nal_type(self):
        return self.rbsp[0] & 0x1F if self.available else None


class NalLayer:
    """Start codes, emulation prevention and trailing zeros of one class."""

    def __init__(self, klass, lane):
        self.klass = klass
        self.lane = lane
        self.unit = None
        self.zeros = 0

    def end_unit(self, index):
        if self.unit is not None:
            unit = self.unit
            del unit.rbsp[len(unit.rbsp) - unit.pending_zeros:]
            unit.pending_zeros = 0
            while len(unit.available) < len(unit.rbsp):
                unit.available.append(index)
            unit.ended = True
            unit.end_index = index
            self.unit = None
            self.lane.nal_end(unit, index)

    def pes_start(self, index):
        self.end_unit(index)
        self.zeros = 0

    def append(self, byte, index):
        unit = self.unit
        unit.rbsp.append(byte)
        if byte == 0:
            unit.pending_zeros += 1
            return
        while len(unit.available) < len(unit.rbsp):
            unit.available.append(index)
        unit.pending_zeros = 0
        if len(unit.available) == 1:
            self.lane.nal_start(unit, index)
        self.lane.nal_bytes(unit, index)

    def es_byte(self, byte, index, last):
        if self.unit is not None:
            if self.zeros >= 2 and byte == 1:
                self.end_unit(index)
                self.unit = NalUnit(self.klass, index)
                self.zeros = 0
            elif self.zeros >= 2 and byte == 3:
                # zeros ahead of an emulation-prevention byte are RBSP data (cabac_zero_words), not trailing
                self.zeros = 0
                self.unit.pending_zeros = 0
            else:
                self.append(byte, index)
                self.zeros = self.zeros + 1 if byte == 0 else 0
        else:
            if self.zeros >= 2 and byte == 1:
                self.unit = NalUnit(self.klass, index)
                self.zeros = 0
            else:
                self.zeros = self.zeros + 1 if byte == 0 else 0
        if last:
            self.end_unit(index)
            self.zeros = 0


class PesParser:
    def __init__(self):
        self.active = False
        self.position = 0
        self.header = []

    def start(self):
        self.active = True
        self.position = 0
        self.header = []

    def byte(self, value):
        """Return (is ES byte, is last ES byte)."""
        if not self.active:
            return False, False
        position = self.position
        self.position += 1
        if position < 9:
            self.header.append(value)
            if position < 3 and value != (1 if position == 2 else 0):
                self.active = False
            return False, False
        length = (self.header[4] << 8) | self.header[5]
        if length and position - 5 > length:
            self.active = False
            return False, False
        header_end = 9 + self.header[8]
        if position < header_end:
            ended = length and position - 5 == length
            if ended:
                self.active = False
            return False, False
        last = bool(length) and position - 5 == length
        if last:
            self.active = False
        return True, last


# selector

class Half:
    def __init__(self):
        self.clear()
        self.last_cc = 0

    def clear(self):
        self.started = False
        self.accepting = False
        self.early = False
        self.unit = None
        self.complete = False
        self.overflow = False
        self.results = None
        self.gap = False
        self.cut = False

    def restart(self, early):
        self.clear()
        self.started = True
        self.accepting = True
        self.early = early

    def usable(self):
        return (self.started and not self.early and not self.cut and self.unit is not None and self.complete
                and not self.overflow and self.results is not None and self.results[2])


class Insertion:
    def __init__(self, segment, half, address, nal):
        self.segment = segment
        self.half = half
        self.address = address
        self.nal = nal
        self.packets = (len(nal) + PAYLOAD_SIZE - 1) // PAYLOAD_SIZE
        self.sent = 0


def saturate(value, width):
    return min(value, (1 << width) - 1)


class Lane:
    def __init__(self, registers, marks, revision=0):
        self.ctrl = registers.get(LANE_CTRL, 0) & 1
        self.pids = {
            MAIN: registers.get(LANE_PID_MAIN, 0x1FFF) & 0x1FFF,
            VARIANT_A: registers.get(LANE_PID_A, 0x1FFF) & 0x1FFF,
            VARIANT_B: registers.get(LANE_PID_B, 0x1FFF) & 0x1FFF,
            SPLICE: registers.get(LANE_PID_SPLICE, 0x1FFF) & 0x1FFF,
        }
        self.marks = marks
        self.revision = revision
        self.continuity = {MAIN: None, VARIANT_A: None, VARIANT_B: None, SPLICE: None}
        self.pes = {MAIN: PesParser(), VARIANT_A: PesParser(), VARIANT_B: PesParser()}
        self.nal = {k: NalLayer(k, self) for k in (MAIN, VARIANT_A, VARIANT_B)}
        self.halves = {VARIANT_A: Half(), VARIANT_B: Half()}
        self.pps_history = {}
        self.sps_history = {}
        self.insertion = None
        self.offset = 0
        self.last_main_cc = 15
        self.counts = {name: 0 for name in (
            "sync", "gaps", "ignored", "overflows", "spliced", "dropped",
            "invalid", "truncated", "early", "late")}
        self.fallback_flag = 0
        self.status = 0
        self.output = []
        self.events = []

    # registers

    def registers(self):
        c = self.counts
        errors0 = (saturate(c["sync"], 8) | saturate(c["gaps"], 8) << 8
                   | saturate(c["ignored"], 8) << 16 | saturate(c["overflows"], 8) << 24)
        errors1 = (saturate(c["invalid"], 8) | saturate(c["truncated"], 8) << 8
                   | saturate(c["early"], 8) << 16 | saturate(c["late"], 8) << 24)
        return {
            LANE_CTRL: self.ctrl,
            LANE_PID_MAIN: self.pids[MAIN],
            LANE_PID_A: self.pids[VARIANT_A],
            LANE_PID_B: self.pids[VARIANT_B],
            LANE_PID_SPLICE: self.pids[SPLICE],
            LANE_STATUS: self.status | self.fallback_flag,
            LANE_SEGMENTS: saturate(c["spliced"], 16) | saturate(c["dropped"], 16) << 16,
            LANE_ERRORS0: errors0,
            LANE_ERRORS1: errors1,
        }

    def write(self, offset, data):
        """Register write between two packets. A PID write makes its class start fresh, and a variant in
        progress on that class is cut and can no longer be selected."""
        if offset == LANE_CTRL:
            self.ctrl = data & 1
            return
        klass = {LANE_PID_MAIN: MAIN, LANE_PID_A: VARIANT_A, LANE_PID_B: VARIANT_B, LANE_PID_SPLICE: SPLICE}[offset]
        self.pids[klass] = data & 0x1FFF
        self.continuity[klass] = None
        if klass in self.pes:
            self.pes[klass] = PesParser()
        if klass in self.halves:
            half = self.halves[klass]
            if half.started and not half.complete:
                half.cut = True
                self.events.append(("cut", CLASS_NAMES[klass]))

    # parameter-set tables

    def find(self, history, ident, before):
        entry = None
        for index, fields in history.get(ident, []):
            if index < before:
                entry = fields
        return entry

    def nal_start(self, unit, index):
        if unit.klass == MAIN and unit.nal_type in (7, 8):
            unit.parameter_set_done = False
        elif unit.klass in (VARIANT_A, VARIANT_B):
            half = self.halves[unit.klass]
            if half.accepting:
                half.accepting = False
                half.unit = unit

    def try_parameter_set(self, unit, index, final):
        if unit.parameter_set_done:
            return
        cap = SPS_CAP if unit.nal_type == 7 else PPS_CAP
        data = unit.rbsp[:min(len(unit.available), cap)]
        try:
            if unit.nal_type == 7:
                fields, _ = parse_sps(data)
                self.sps_history.setdefault(fields["sps_id"], []).append((index, fields))
            else:
                fields, _ = parse_pps(data)
                self.pps_history.setdefault(fields["pps_id"], []).append((index, fields))
            unit.parameter_set_done = True
            self.events.append(("stored", CLASS_NAMES[unit.klass], unit.nal_type, index))
        except Illegal:
            unit.parameter_set_done = True
            self.counts["ignored"] += 1
            self.events.append(("ignored", unit.nal_type, index))
        except NeedMore:
            if final or len(data) >= cap:
                unit.parameter_set_done = True
                self.counts["ignored"] += 1
                self.events.append(("ignored", unit.nal_type, index))

    def nal_bytes(self, unit, index):
        if unit.klass == MAIN:
            self.try_parameter_set(unit, index, False)

    def nal_end(self, unit, index):
        if unit.klass == MAIN:
            if unit.available:
                self.try_parameter_set(unit, index, True)
            return
        half = self.halves[unit.klass]
        if half.unit is not unit:
            return
        half.complete = True
        half.overflow = len(unit.rbsp) > VARIANT_LIMIT

        def lookup(history):
            def find(ident, byte):
                before = unit.available[byte] if byte < len(unit.available) else index
                return self.find(history, ident, before)
            return find

        half.results = parse_slice_header(unit.rbsp, lookup(self.pps_history), lookup(self.sps_history))
        if not half.early and (half.overflow or not half.results[2]):
            self.counts["invalid"] += 1
        self.events.append(("variant", CLASS_NAMES[unit.klass], len(unit.rbsp), half.results, half.overflow))

    # mark

    def mark_bit(self, segment, index):
        mark = 0
        for at, value in self.marks:
            if at <= index:
                mark = value
        return (mark >> (segment % 128)) & 1

    # packets

    def run(self, stream, gaps=None, writes=()):
        """Run one lane's input. gaps gives the idle input cycles before a byte, by byte index, and
        writes the register writes (byte index, offset, data) that land before the byte of that index."""
        gaps = gaps or {}
        pending = sorted(writes, key=lambda write: write[0])
        starts = [k for k, (start, _) in enumerate(stream) if start]
        if not starts:
            if stream:
                self.counts["sync"] += 1
            return self.output
        if starts[0] > 0:
            self.counts["sync"] += 1
        for number, begin in enumerate(starts):
            while pending and pending[0][0] <= begin:
                _, offset, data = pending.pop(0)
                self.write(offset, data)
            end = starts[number + 1] if number + 1 < len(starts) else len(stream)
            length = end - begin
            if length < PACKET_SIZE and number + 1 < len(starts):
                self.counts["sync"] += 1
            if length > PACKET_SIZE:
                self.counts["sync"] += 1
            header_gap = any(gaps.get(begin + k) for k in (1, 2))
            self.packet(begin, [data for _, data in stream[begin:min(end, begin + PACKET_SIZE)]], header_gap)
        for _, offset, data in pending:
            self.write(offset, data)
        return self.output

    def emit(self, begin, data):
        for k, byte in enumerate(data):
            self.output.append((begin + k, 1 if k == 0 else 0, byte))

    def packet(self, begin, data, header_gap=False):
        length = len(data)
        if data[0] != 0x47 or header_gap:
            self.counts["sync"] += 1
        klass = OTHER
        if length >= 3 and data[0] == 0x47 and self.ctrl and not header_gap:
            pid = ((data[1] & 0x1F) << 8) | data[2]
            for candidate in (MAIN, VARIANT_A, VARIANT_B, SPLICE):
                if pid == self.pids[candidate]:
                    klass = candidate
                    break
        if klass == OTHER or (klass == MAIN and length < 4):
            self.emit(begin, data)
            return
        if length < 4:
            if klass == SPLICE:
                self.splice_packet(begin, data, False, range(0))
            return

        unit_start = (data[1] >> 6) & 1
        control = (data[3] >> 4) & 3
        counter = data[3] & 0x0F
        has_payload = control in (1, 3)
        if control == 1:
            payload_start = 4
        elif control == 3:
            payload_start = 5 + data[4] if length > 4 else PACKET_SIZE
        else:
            payload_start = PACKET_SIZE
        payload = range(payload_start, length) if has_payload else range(0)

        # continuity check
        gap = False
        if has_payload:
            previous = self.continuity[klass]
            gap = previous is not None and counter != (previous + 1) % 16
            if gap:
                self.counts["gaps"] += 1
                self.events.append(("gap", CLASS_NAMES[klass], begin))
            self.continuity[klass] = counter
            if klass in self.halves:
                self.halves[klass].last_cc = counter

        if klass == SPLICE:
            self.splice_packet(begin, data, has_payload and unit_start, payload)
            return

        # A and B halves restart at their PES start
        pes_start = has_payload and unit_start
        if klass in self.halves:
            half = self.halves[klass]
            if pes_start:
                reading = self.insertion is not None and self.insertion.half == klass
                half.restart(reading)
                if reading:
                    self.counts["early"] += 1
                    self.events.append(("early", CLASS_NAMES[klass], begin))
            elif gap:
                half.gap = True

        if pes_start:
            self.nal[klass].pes_start(begin + payload_start)
            self.pes[klass].start()
        for k in payload:
            is_es, last = self.pes[klass].byte(data[k])
            if is_es:
                self.nal[klass].es_byte(data[k], begin + k, last)

        if klass == MAIN:
            data = list(data)
            new_counter = (counter + self.offset) % 16
            data[3] = (data[3] & 0xF0) | new_counter
            self.last_main_cc = new_counter
            self.emit(begin, data)

    def splice_packet(self, begin, data, run_start, payload):
        if run_start and len(payload) < 5:
            return
        if run_start:
            if self.insertion is not None:
                self.counts["truncated"] += 1
                self.events.append(("truncated", self.insertion.segment, begin))
                self.insertion = None
            fields = [data[k] for k in payload[:5]]
            self.select(begin, fields, begin + payload[0])
            return
        if self.insertion is None:
            return
        insertion = self.insertion
        chunk = insertion.nal[PAYLOAD_SIZE * insertion.sent:PAYLOAD_SIZE * (insertion.sent + 1)]
        counter = (self.last_main_cc + 1) % 16
        self.last_main_cc = counter
        self.offset += 1
        pid = self.pids[MAIN]
        if len(chunk) == PAYLOAD_SIZE:
            body = [0x47, pid >> 8, pid & 0xFF, 0x10 | counter] + chunk
        elif len(chunk) == PAYLOAD_SIZE - 1:
            body = [0x47, pid >> 8, pid & 0xFF, 0x30 | counter, 0] + chunk
        else:
            stuffing = PAYLOAD_SIZE - 2 - len(chunk)
            body = [0x47, pid >> 8, pid & 0xFF, 0x30 | counter, 183 - len(chunk), 0] + [0xFF] * stuffing + chunk
        assert len(body) == PACKET_SIZE
        self.emit(begin, body[:len(data)])
        insertion.sent += 1
        if insertion.sent == insertion.packets:
            self.insertion = None

    def select(self, begin, fields, index):
        segment = (fields[0] << 8) | fields[1]
        address = (fields[2] << 8) | fields[3]
        counters = {VARIANT_A: fields[4] >> 4, VARIANT_B: fields[4] & 0x0F}
        # a half without a PES start since the last selection lost all of its packets
        for klass, half in self.halves.items():
            if counters[klass] != half.last_cc or not half.started:
                half.gap = True
        bit = self.mark_bit(segment, index)
        chosen = VARIANT_B if bit else VARIANT_A
        other = VARIANT_A if bit else VARIANT_B
        selected = self.halves[chosen]
        used = None
        if selected.usable() and not selected.gap:
            used = chosen
        elif (self.revision == 1 and selected.gap and self.halves[other].usable()
              and not self.halves[other].gap):
            used = other
            self.fallback_flag = 1

        half_a = self.halves[VARIANT_A]
        half_b = self.halves[VARIANT_B]
        status = (1 if (used or chosen) == VARIANT_B else 0) << 1
        status |= (1 if used else 0) << 2
        status |= (1 if half_a.usable() else 0) << 3
        status |= (1 if half_b.usable() else 0) << 4
        status |= (1 if half_a.gap else 0) << 5
        status |= (1 if half_b.gap else 0) << 6
        status |= segment << 16
        self.status = status

        if used:
            half = self.halves[used]
            first_mb_end, header_end, _ = half.results
            nal = rewrite_slice(half.unit.rbsp, first_mb_end, header_end, address)
            self.insertion = Insertion(segment, used, address, nal)
            self.counts["spliced"] += 1
            self.events.append(("spliced", segment, CLASS_NAMES[used], address, len(nal), begin))
        else:
            self.counts["dropped"] += 1
            self.events.append(("dropped", segment, CLASS_NAMES[chosen], begin))
        for half in self.halves.values():
            half.clear()


# hub

def mark_value(words):
    return words[0] | words[1] << 32 | words[2] << 64 | words[3] << 96


class Chip:
    """Register file and lanes of one case, run from the configuration writes."""

    def __init__(self, lanes, cfg_writes, marks, revision=0):
        self.lane_count = lanes
        self.revision = revision
        self.scratch = 0
        self.lane_registers = [{} for _ in range(lanes)]
        for address, data in cfg_writes:
            if address == ADDR_SCRATCH:
                self.scratch = data & 0xFFFFFFFF
            for lane in range(lanes):
                offset = address - lane_base(lane)
                if 0 <= offset <= LANE_PID_SPLICE:
                    self.lane_registers[lane][offset] = data
        self.marks = [(at, mark_value(words)) for at, words in marks]
        self.lanes = [Lane(self.lane_registers[k], self.marks, revision) for k in range(lanes)]

    def run(self, streams, gaps=None, writes=()):
        """writes are (byte index, address, data), the index counted in the stream of the address's lane."""
        outputs = []
        for number, (lane, stream) in enumerate(zip(self.lanes, streams)):
            own = [(slot, address - lane_base(number), data) for slot, address, data in writes
                   if 0 <= address - lane_base(number) <= LANE_PID_SPLICE]
            outputs.append(lane.run(stream, gaps[number] if gaps else None, own))
        return outputs

    def registers(self):
        regs = {
            ADDR_ID: 0x574D4500 | (self.lane_count & 0xF) << 4 | self.revision,
            ADDR_MARK: (1 if self.marks else 0) | (len(self.marks) & 0xFF) << 8,
            ADDR_SCRATCH: self.scratch,
        }
        for lane, model in enumerate(self.lanes):
            for offset, value in model.registers().items():
                regs[lane_base(lane) + offset] = value
        return regs
