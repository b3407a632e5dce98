# Cambrils-WME H.264 and TS stream writer

PACKET_SIZE = 188
PAYLOAD_SIZE = 184


class BitWriter:
    def __init__(self):
        self.bits = []

    def __len__(self):
        return len(self.bits)

    def u(self, width, value):
        assert 0 <= value < (1 << width) or width == 0
        for k in range(width - 1, -1, -1):
            self.bits.append((value >> k) & 1)

    def flag(self, value):
        self.bits.append(1 if value else 0)

    def ue(self, value):
        assert value >= 0
        code = value + 1
        width = code.bit_length()
        self.u(width - 1, 0)
        self.u(width, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def trailing_bits(self):
        self.bits.append(1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def align_ones(self):
        while len(self.bits) % 8:
            self.bits.append(1)

    def to_bytes(self):
        assert len(self.bits) % 8 == 0
        out = []
        for k in range(0, len(self.bits), 8):
            value = 0
            for bit in self.bits[k:k + 8]:
                value = (value << 1) | bit
            out.append(value)
        return out


def escape(body):
    """Insert emulation-prevention bytes into the RBSP after the NAL header byte."""
    out = []
    zeros = 0
    for byte in body:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0

    # end an RBSP that ends in cabac_zero_words with 03, since a NAL unit never ends in 00
    if out and out[-1] == 0:
        out.append(3)
    return out


def nal_unit(rbsp):
    return [rbsp[0]] + escape(rbsp[1:])


# sequence parameter set

HIGH_PROFILES = {100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135}


def scaling_list_deltas(rng, size, dense=False):
    """Delta values of one explicit scaling list, none of which ends the list early."""
    deltas = []
    last = 8
    for j in range(size):
        if dense:
            delta = (0, 1, 0, -1)[j % 4]
        else:
            delta = rng.choice((0, 0, 0, 1, -1, 2))
        value = (last + delta + 256) % 256
        if value == 0:
            delta += 1
            value = (last + delta + 256) % 256
        deltas.append(delta)
        last = value
    return deltas


def random_sps(rng, sps_id, profile=None, explicit_lists=False, dense=False, chroma_format_idc=1):
    profile = profile if profile is not None else rng.choice((66, 77, 100))
    sps = {
        "profile_idc": profile,
        "constraint": 0 if profile == 100 else 0x40,
        "level_idc": rng.choice((30, 31, 40, 41)),
        "sps_id": sps_id,
        "chroma_format_idc": chroma_format_idc,
        "separate_colour_plane": 0,
        "bit_depth_luma_minus8": 0,
        "bit_depth_chroma_minus8": 0,
        "qpprime_bypass": 0,
        "scaling_lists": None,
        "log2_max_frame_num_minus4": rng.randint(0, 12),
        "pic_order_cnt_type": rng.choice((0, 1, 2)),
        "log2_max_poc_lsb_minus4": rng.randint(0, 12),
        "delta_pic_order_always_zero": rng.randint(0, 1),
        "offset_for_non_ref_pic": rng.randint(-20, 20),
        "offset_for_top_to_bottom_field": rng.randint(-20, 20),
        "offset_for_ref_frame": [rng.randint(-40, 40) for _ in range(rng.randint(0, 6))],
        "max_num_ref_frames": rng.randint(1, 8),
        "gaps_allowed": rng.randint(0, 1),
        "width_mbs_minus1": rng.choice((39, 79, 119)),
        "height_map_units_minus1": rng.choice((29, 44, 67)),
        "frame_mbs_only": rng.randint(0, 1),
        "mb_adaptive_frame_field": rng.randint(0, 1),
        "direct_8x8_inference": 1,
    }
    if profile in HIGH_PROFILES and explicit_lists:
        count = 12 if chroma_format_idc == 3 else 8
        sps["scaling_lists"] = [scaling_list_deltas(rng, 16 if k < 6 else 64, dense) for k in range(count)]
    if dense:
        sps["offset_for_ref_frame"] = []
    return sps


def write_sps(sps):
    writer = BitWriter()
    writer.u(8, 0x67)
    writer.u(8, sps["profile_idc"])
    writer.u(8, sps["constraint"])
    writer.u(8, sps["level_idc"])
    writer.ue(sps["sps_id"])
    if sps["profile_idc"] in HIGH_PROFILES:
        writer.ue(sps["chroma_format_idc"])
        if sps["chroma_format_idc"] == 3:
            writer.flag(sps["separate_colour_plane"])
        writer.ue(sps["bit_depth_luma_minus8"])
        writer.ue(sps["bit_depth_chroma_minus8"])
        writer.flag(sps["qpprime_bypass"])
        lists = sps["scaling_lists"]
        writer.flag(lists is not None)
        if lists is not None:
            for deltas in lists:
                writer.flag(deltas is not None)
                if deltas is not None:
                    for delta in deltas:
                        writer.se(delta)
    writer.ue(sps["log2_max_frame_num_minus4"])
    writer.ue(sps["pic_order_cnt_type"])
    if sps["pic_order_cnt_type"] == 0:
        writer.ue(sps["log2_max_poc_lsb_minus4"])
    elif sps["pic_order_cnt_type"] == 1:
        writer.flag(sps["delta_pic_order_always_zero"])
        writer.se(sps["offset_for_non_ref_pic"])
        writer.se(sps["offset_for_top_to_bottom_field"])
        writer.ue(len(sps["offset_for_ref_frame"]))
        for offset in sps["offset_for_ref_frame"]:
            writer.se(offset)
    writer.ue(sps["max_num_ref_frames"])
    writer.flag(sps["gaps_allowed"])
    writer.ue(sps["width_mbs_minus1"])
    writer.ue(sps["height_map_units_minus1"])
    writer.flag(sps["frame_mbs_only"])
    if not sps["frame_mbs_only"]:
        writer.flag(sps["mb_adaptive_frame_field"])
    writer.flag(sps["direct_8x8_inference"])
    writer.flag(0)
    writer.flag(0)
    writer.trailing_bits()
    return writer.to_bytes()


# picture parameter set

def random_pps(rng, pps_id, sps_id, entropy=1):
    return {
        "pps_id": pps_id,
        "sps_id": sps_id,
        "entropy": entropy,
        "bottom_field_pic_order": rng.randint(0, 1),
        "num_ref_idx_l0_default": rng.randint(0, 3),
        "num_ref_idx_l1_default": rng.randint(0, 2),
        "weighted_pred": rng.randint(0, 1),
        "weighted_bipred_idc": rng.randint(0, 2),
        "pic_init_qp_minus26": rng.randint(-6, 6),
        "pic_init_qs_minus26": 0,
        "chroma_qp_index_offset": rng.randint(-3, 3),
        "deblocking_filter_control_present": rng.randint(0, 1),
        "constrained_intra_pred": 0,
        "redundant_pic_cnt_present": rng.randint(0, 1),
    }


def write_pps(pps):
    writer = BitWriter()
    writer.u(8, 0x68)
    writer.ue(pps["pps_id"])
    writer.ue(pps["sps_id"])
    writer.flag(pps["entropy"])
    writer.flag(pps["bottom_field_pic_order"])
    groups = pps.get("slice_groups_minus1", 0)
    writer.ue(groups)
    if groups:
        # slice_group_map_type 0, interleaved runs of one macroblock row each
        writer.ue(0)
        for _ in range(groups + 1):
            writer.ue(pps.get("run_length_minus1", 119))
    writer.ue(pps["num_ref_idx_l0_default"])
    writer.ue(pps["num_ref_idx_l1_default"])
    writer.flag(pps["weighted_pred"])
    writer.u(2, pps["weighted_bipred_idc"])
    writer.se(pps["pic_init_qp_minus26"])
    writer.se(pps["pic_init_qs_minus26"])
    writer.se(pps["chroma_qp_index_offset"])
    writer.flag(pps["deblocking_filter_control_present"])
    writer.flag(pps["constrained_intra_pred"])
    writer.flag(pps["redundant_pic_cnt_present"])
    writer.trailing_bits()
    return writer.to_bytes()


# slice header

P_SLICE, B_SLICE, I_SLICE = 0, 1, 2


def random_slice(rng, sps, pps, nal_type, ref_idc, kind, weights=False, reorder=False, marking=False):
    """Random legal slice header fields; kind is P_SLICE, B_SLICE or I_SLICE."""
    fields = {"nal_type": nal_type, "ref_idc": ref_idc, "kind": kind}
    fields["slice_type"] = kind + (5 if rng.random() < 0.5 else 0)
    fields["pps_id"] = pps["pps_id"]
    fields["colour_plane_id"] = 0
    fields["frame_num"] = 0 if nal_type == 5 else rng.randrange(1 << (sps["log2_max_frame_num_minus4"] + 4))
    fields["field_pic"] = 0 if sps["frame_mbs_only"] else rng.randint(0, 1)
    fields["bottom_field"] = rng.randint(0, 1)
    fields["idr_pic_id"] = rng.randint(0, 300)
    fields["poc_lsb"] = rng.randrange(1 << (sps["log2_max_poc_lsb_minus4"] + 4))
    fields["delta_poc_bottom"] = rng.randint(-30, 30)
    fields["delta_poc"] = [rng.randint(-30, 30), rng.randint(-30, 30)]
    fields["redundant_pic_cnt"] = rng.randint(0, 3)
    fields["direct_spatial"] = rng.randint(0, 1)
    limit = 31 if fields["field_pic"] else 15
    count_l0 = pps["num_ref_idx_l0_default"]
    count_l1 = pps["num_ref_idx_l1_default"]
    fields["override"] = rng.random() < 0.5 or weights
    if fields["override"]:
        count_l0 = rng.randint(1, 3) if weights else rng.randint(0, min(limit, 5))
        count_l1 = rng.randint(1, 2) if weights else rng.randint(0, min(limit, 3))
    fields["count_l0"] = count_l0
    fields["count_l1"] = count_l1

    def modifications():
        if not (reorder or rng.random() < 0.3):
            return None
        ops = []
        for _ in range(rng.randint(1, 3)):
            operation = rng.choice((0, 1, 2))
            ops.append((operation, rng.randint(0, 20)))
        return ops
    fields["mod_l0"] = modifications()
    fields["mod_l1"] = modifications()

    chroma_array_type = 0 if sps["separate_colour_plane"] else sps["chroma_format_idc"]
    fields["chroma_array_type"] = chroma_array_type

    def weight_list(count):
        entries = []
        for _ in range(count + 1):
            luma = (rng.randint(-128, 127), rng.randint(-128, 127)) if rng.random() < 0.6 else None
            chroma = None
            if chroma_array_type and rng.random() < 0.6:
                chroma = [rng.randint(-128, 127) for _ in range(4)]
            entries.append((luma, chroma))
        return entries
    fields["luma_log2_denom"] = rng.randint(0, 7)
    fields["chroma_log2_denom"] = rng.randint(0, 7)
    fields["weights_l0"] = weight_list(count_l0)
    fields["weights_l1"] = weight_list(count_l1)

    fields["no_output_of_prior_pics"] = rng.randint(0, 1)
    fields["long_term_reference"] = rng.randint(0, 1)
    fields["mmco"] = None
    if marking or rng.random() < 0.3:
        ops = []
        for _ in range(rng.randint(1, 4)):
            operation = rng.choice((1, 2, 3, 4, 6))
            ops.append((operation, rng.randint(0, 12), rng.randint(0, 6)))
        fields["mmco"] = ops
    fields["cabac_init_idc"] = rng.randint(0, 2)
    fields["slice_qp_delta"] = rng.randint(-12, 12)
    fields["disable_deblocking"] = rng.randint(0, 2)
    fields["alpha"] = rng.randint(-6, 6)
    fields["beta"] = rng.randint(-6, 6)
    return fields


def write_slice_header(sps, pps, fields, first_mb):
    """Header bits after the NAL header byte, without alignment; returns (writer, first_mb length)."""
    writer = BitWriter()
    kind = fields["kind"]
    writer.ue(first_mb)
    first_mb_length = len(writer)
    writer.ue(fields["slice_type"])
    writer.ue(fields["pps_id"])
    if sps["separate_colour_plane"]:
        writer.u(2, fields["colour_plane_id"])
    writer.u(sps["log2_max_frame_num_minus4"] + 4, fields["frame_num"])
    if not sps["frame_mbs_only"]:
        writer.flag(fields["field_pic"])
        if fields["field_pic"]:
            writer.flag(fields["bottom_field"])
    if fields["nal_type"] == 5:
        writer.ue(fields["idr_pic_id"])
    if sps["pic_order_cnt_type"] == 0:
        writer.u(sps["log2_max_poc_lsb_minus4"] + 4, fields["poc_lsb"])
        if pps["bottom_field_pic_order"] and not fields["field_pic"]:
            writer.se(fields["delta_poc_bottom"])
    if sps["pic_order_cnt_type"] == 1 and not sps["delta_pic_order_always_zero"]:
        writer.se(fields["delta_poc"][0])
        if pps["bottom_field_pic_order"] and not fields["field_pic"]:
            writer.se(fields["delta_poc"][1])
    if pps["redundant_pic_cnt_present"]:
        writer.ue(fields["redundant_pic_cnt"])
    if kind == B_SLICE:
        writer.flag(fields["direct_spatial"])
    if kind in (P_SLICE, B_SLICE):
        writer.flag(fields["override"])
        if fields["override"]:
            writer.ue(fields["count_l0"])
            if kind == B_SLICE:
                writer.ue(fields["count_l1"])
    if kind != I_SLICE:
        for key in (("mod_l0", "mod_l1") if kind == B_SLICE else ("mod_l0",)):
            ops = fields[key]
            writer.flag(ops is not None)
            if ops is not None:
                for operation, value in ops:
                    writer.ue(operation)
                    writer.ue(value)
                writer.ue(3)
    if (pps["weighted_pred"] and kind == P_SLICE) or (pps["weighted_bipred_idc"] == 1 and kind == B_SLICE):
        writer.ue(fields["luma_log2_denom"])
        if fields["chroma_array_type"]:
            writer.ue(fields["chroma_log2_denom"])
        for key, count in (("weights_l0", fields["count_l0"]), ("weights_l1", fields["count_l1"])):
            if key == "weights_l1" and kind != B_SLICE:
                continue
            for luma, chroma in fields[key][:count + 1]:
                writer.flag(luma is not None)
                if luma is not None:
                    writer.se(luma[0])
                    writer.se(luma[1])
                if fields["chroma_array_type"]:
                    writer.flag(chroma is not None)
                    if chroma is not None:
                        for value in chroma:
                            writer.se(value)
    if fields["ref_idc"]:
        if fields["nal_type"] == 5:
            writer.flag(fields["no_output_of_prior_pics"])
            writer.flag(fields["long_term_reference"])
        else:
            ops = fields["mmco"]
            writer.flag(ops is not None)
            if ops is not None:
                for operation, first, second in ops:
                    writer.ue(operation)
                    if operation in (1, 3):
                        writer.ue(first)
                    if operation == 2:
                        writer.ue(first)
                    if operation in (3, 6):
                        writer.ue(second)
                    if operation == 4:
                        writer.ue(second)
                writer.ue(0)
    if pps["entropy"] and kind != I_SLICE:
        writer.ue(fields["cabac_init_idc"])
    writer.se(fields["slice_qp_delta"])
    if pps["deblocking_filter_control_present"]:
        writer.ue(fields["disable_deblocking"])
        if fields["disable_deblocking"] != 1:
            writer.se(fields["alpha"])
            writer.se(fields["beta"])
    return writer, first_mb_length


def random_slice_data(rng, length, zero_runs=True):
    """Random slice-data bytes with zero runs, ending in a non-zero byte."""
    data = []
    while len(data) < length:
        if zero_runs and rng.random() < 0.06:
            data += [0] * rng.randint(2, 4) + [rng.randint(0, 3)]
        else:
            data.append(rng.randint(0, 255))
    data = data[:length]
    if length:
        data[-1] = rng.randint(1, 255)
    return data


class Slice:
    """One coded slice variant with what the rewritten form should be."""

    def __init__(self, sps, pps, fields, first_mb, data):
        self.sps = sps
        self.pps = pps
        self.fields = fields
        self.first_mb = first_mb
        self.data = data
        self.header_byte = (fields["ref_idc"] << 5) | fields["nal_type"]
        header, self.first_mb_length = write_slice_header(sps, pps, fields, first_mb)
        self.header_bits = header.bits[self.first_mb_length:]
        header.align_ones()
        self.rbsp = [self.header_byte] + header.to_bytes() + data

    def nal(self):
        return nal_unit(self.rbsp)

    def rewritten(self, address):
        header, _ = write_slice_header(self.sps, self.pps, self.fields, address)
        header.align_ones()
        return [0, 0, 1, self.header_byte] + escape(header.to_bytes() + self.data)

    def header_bytes(self):
        return (self.first_mb_length + len(self.header_bits) + 7) // 8 + 1


def output_packets(nal_length):
    return (nal_length + PAYLOAD_SIZE - 1) // PAYLOAD_SIZE


# transport stream

def ts_packet(pid, counter, payload, unit_start=False, adaptation=None):
    """One 188-byte packet; the adaptation field (flags and data) is padded with stuffing."""
    assert len(payload) <= PAYLOAD_SIZE
    header = [0x47, (0x40 if unit_start else 0) | (pid >> 8), pid & 0xFF]
    room = PAYLOAD_SIZE - len(payload)
    if room == 0 and adaptation is None:
        return header + [0x10 | counter] + list(payload)
    control = 0x30 if payload else 0x20
    if room == 1 and not adaptation:
        field = [0]
    else:
        body = list(adaptation) if adaptation else [0x00]
        assert room >= 1 + len(body), "adaptation field does not fit"
        field = [room - 1] + body + [0xFF] * (room - 1 - len(body))
    return header + [control | counter] + field + list(payload)


def pcr_field(value):
    base = value & ((1 << 33) - 1)
    return [0x10, (base >> 25) & 0xFF, (base >> 17) & 0xFF, (base >> 9) & 0xFF, (base >> 1) & 0xFF,
            ((base & 1) << 7) | 0x7E, 0x00]


def pes_header(length, stream_id=0xE0, pts=None):
    data = []
    if pts is not None:
        data = [0x21 | ((pts >> 29) & 0x0E), (pts >> 22) & 0xFF, 0x01 | ((pts >> 14) & 0xFE),
                (pts >> 7) & 0xFF, 0x01 | ((pts << 1) & 0xFE)]
    total = 3 + len(data) + length if length is not None else 0
    return [0, 0, 1, stream_id, (total >> 8) & 0xFF, total & 0xFF, 0x80, 0x80 if data else 0x00, len(data)] + data


class Packet:
    def __init__(self, data, klass, note="", gaps=None):
        self.data = data
        self.klass = klass
        self.note = note
        self.gaps = gaps or {}


class Counters:
    def __init__(self):
        self.values = {}

    def next(self, pid):
        value = (self.values.get(pid, 15) + 1) % 16
        self.values[pid] = value
        return value

    def current(self, pid):
        return self.values.get(pid, 0)


def pes_packets(counters, pid, pes, klass, first_payload=None, note=""):
    """Split one PES packet into TS packets, stuffing the last."""
    packets = []
    position = 0
    first = True
    while position < len(pes) or first:
        size = PAYLOAD_SIZE
        if first and first_payload is not None:
            size = first_payload
        chunk = pes[position:position + size]
        position += len(chunk)
        packets.append(Packet(ts_packet(pid, counters.next(pid), chunk, unit_start=first), klass, note))
        first = False
    return packets


class MainSource:
    """MAIN video traffic: unbounded PES packets of filler NAL units, with parameter sets on demand."""

    def __init__(self, rng, counters, pid):
        self.rng = rng
        self.counters = counters
        self.pid = pid
        self.queue = []
        self.pending_start = False
        self.pts = rng.randrange(1 << 32)
        self.pcr = rng.randrange(1 << 32)

    def filler_nal(self, size):
        nal_type = self.rng.choice((1, 1, 6, 9))
        if nal_type == 9:
            return [0, 0, 1, 0x09, 0xF0]
        body = random_slice_data(self.rng, size)
        return [0, 0, 1, 0x20 | nal_type if nal_type == 1 else nal_type] + escape(body)

    def start_pes(self, nals=(), filler=True):
        """Begin a new PES at the next packet, dropping what was left of the current one."""
        self.pts = (self.pts + 3003) % (1 << 33)
        es = [0, 0, 0, 1, 0x09, 0xF0]
        for nal in nals:
            es += [0, 0, 0, 1] + list(nal)
        if filler:
            for _ in range(self.rng.randint(1, 2)):
                es += self.filler_nal(self.rng.randint(60, 300))
        self.queue = pes_header(None, pts=self.pts) + es
        self.pending_start = True

    def append(self, es):
        self.queue += list(es)

    def packet(self, pcr=None, payload=None, note="main"):
        if not self.queue:
            self.start_pes()
        size = PAYLOAD_SIZE if payload is None else payload
        adaptation = None
        if pcr or (pcr is None and self.rng.random() < 0.15):
            self.pcr = (self.pcr + 90000) % (1 << 33)
            adaptation = pcr_field(self.pcr)
            size = min(size, PAYLOAD_SIZE - 1 - len(adaptation))
        chunk = self.queue[:size]
        self.queue = self.queue[size:]
        start = self.pending_start
        self.pending_start = False
        data = ts_packet(self.pid, self.counters.next(self.pid), chunk, unit_start=start, adaptation=adaptation)
        return Packet(data, "MAIN", note)

    def adaptation_only(self):
        data = ts_packet(self.pid, self.counters.current(self.pid), [], adaptation=pcr_field(self.pcr))
        return Packet(data, "MAIN", "adaptation only")


def variant_packets(counters, pid, klass, slice_, first_payload=None, pts=0):
    es = [0, 0, 0, 1] + slice_.nal()
    pes = pes_header(len(es), pts=pts) + es
    return pes_packets(counters, pid, pes, klass, first_payload, note="variant")


def splice_run(rng, counters, pid, segment, address, counter_a, counter_b, count, payload=PAYLOAD_SIZE):
    """SPLICE run of count packets; the first has `payload` bytes behind an adaptation field of stuffing."""
    fields = [segment >> 8, segment & 0xFF, address >> 8, address & 0xFF, (counter_a << 4) | counter_b, 0]
    first = (fields + [0xFF] * (PAYLOAD_SIZE - 6))[:payload]
    packets = [Packet(ts_packet(pid, counters.next(pid), first, unit_start=True), "SPLICE", "splice fields")]
    for _ in range(count - 1):
        filler = [rng.randint(0, 255) for _ in range(PAYLOAD_SIZE)]
        packets.append(Packet(ts_packet(pid, counters.next(pid), filler), "SPLICE", "splice slot"))
    return packets


def stream_bytes(packets):
    out = []
    for packet in packets:
        for k, byte in enumerate(packet.data):
            out.append((1 if k == 0 else 0, byte))
    return out


def stream_gaps(packets):
    """Input cycles without a byte before each byte that has them, by byte index."""
    gaps = {}
    position = 0
    for packet in packets:
        for k, cycles in packet.gaps.items():
            gaps[position + k] = cycles
        position += len(packet.data)
    return gaps
