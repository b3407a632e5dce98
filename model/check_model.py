#!/usr/bin/env python3
# Cambrils-WME case self-check

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc
import streams as st
import wme_model as wm


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    assert words and words[0] == len(words) - 1, "%s: count word %d, %d entries" % (path, words[0], len(words) - 1)
    return words[1:]


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def lane_configs(builder, packets, gaps):
    """Configuration in force at each packet, with the packets whose header had an input gap."""
    config = dict(builder.config)
    writes = sorted(builder.writes, key=lambda write: write[0])
    configs = []
    for begin, _ in packets:
        while writes and writes[0][0] <= begin:
            _, offset, data = writes.pop(0)
            config[offset] = data
        configs.append((dict(config), any(gaps.get(begin + k) for k in (1, 2))))
    return configs


def input_packets(stream):
    starts = [k for k, (start, _) in enumerate(stream) if start]
    packets = []
    for number, begin in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(stream)
        packets.append((begin, [data for _, data in stream[begin:min(end, begin + st.PACKET_SIZE)]]))
    return packets


def packet_class(config, data, header_gap=False):
    if len(data) < 3 or data[0] != 0x47 or not config[wm.LANE_CTRL] & 1 or header_gap:
        return "OTHER"
    pid = ((data[1] & 0x1F) << 8) | data[2]
    for name, offset in (("MAIN", wm.LANE_PID_MAIN), ("A", wm.LANE_PID_A), ("B", wm.LANE_PID_B),
                         ("SPLICE", wm.LANE_PID_SPLICE)):
        if pid == config[offset]:
            return name
    return "OTHER"


def payload_of(data):
    control = (data[3] >> 4) & 3
    if control == 1:
        return data[4:]
    if control == 3:
        return data[5 + data[4]:]
    return []


def check_inserted_nal(nal, entry):
    """Decode an inserted NAL unit and compare it with the variant it came from."""
    slice_ = entry["slice"]
    expect(nal[:3] == [0, 0, 1], "inserted NAL unit does not start with 00 00 01")
    expect(nal[3] == slice_.header_byte, "NAL header byte %02x, variant has %02x" % (nal[3], slice_.header_byte))
    rbsp = wm.remove_emulation_prevention(nal[4:])
    expect(st.escape(rbsp) == nal[4:], "emulation prevention of the inserted NAL unit is not the usual rule")
    reader = wm.BitReader(rbsp)
    address = reader.ue()
    expect(address == entry["address"], "first_mb_in_slice %d, splice fields say %d" % (address, entry["address"]))
    copied = [reader.bit() for _ in range(len(slice_.header_bits))]
    expect(copied == slice_.header_bits, "slice header bits after first_mb_in_slice differ from the variant")
    while reader.position % 8:
        expect(reader.bit() == 1, "cabac_alignment_one_bit is 0")
    data = rbsp[reader.position // 8:]

    # Parse the new header again with the variant's parameter sets. The new first_mb_in_slice code can be
    # up to 32 bits longer than the old one, so the new header may end past the variant's 64-byte limit.
    pps, _ = wm.parse_pps(st.write_pps(slice_.pps))
    sps, _ = wm.parse_sps(st.write_sps(slice_.sps))
    first_mb_end, header_end, supported = wm.parse_slice_header(
        [nal[3]] + rbsp, lambda ident, byte: pps if ident == pps["pps_id"] else None,
        lambda ident, byte: sps if ident == sps["sps_id"] else None, cap=wm.SLICE_CAP + 4)
    expect(supported, "the inserted slice header does not parse")
    expect(first_mb_end == 8 + len(wm.ue_bits(address)) and header_end == first_mb_end + len(slice_.header_bits),
           "the inserted slice header ends at bit %d, %d expected" % (header_end, first_mb_end + len(slice_.header_bits)))
    expect(data == slice_.data, "slice data differs from the variant (%d bytes against %d)"
           % (len(data), len(slice_.data)))


def check_lane(builder, stream, gaps, output):
    packets = input_packets(stream)
    configs = lane_configs(builder, packets, gaps)
    owner = {}
    for number, (begin, data) in enumerate(packets):
        for k in range(len(data)):
            owner[begin + k] = number

    # output order and slots
    slots = [slot for slot, _, _ in output]
    expect(all(a < b for a, b in zip(slots, slots[1:])), "output slots are not increasing")
    groups = []
    for slot, start, data in output:
        if start:
            groups.append([])
        expect(groups, "output begins without a packet start")
        groups[-1].append((slot, data))

    # a first SPLICE packet with fewer than five payload bytes starts no run
    run_starts = [begin for (begin, data), (config, header_gap) in zip(packets, configs)
                  if packet_class(config, data, header_gap) == "SPLICE" and data[1] & 0x40
                  and len(payload_of(data)) >= 5]
    runs = [{"begin": begin, "packets": []} for begin in run_starts]
    main_out = []
    for group in groups:
        number = owner.get(group[0][0])
        expect(number is not None, "output slot %d is not an input byte" % group[0][0])
        begin, data = packets[number]
        config, header_gap = configs[number]
        expect([slot for slot, _ in group] == list(range(begin, begin + len(group))),
               "output packet at slot %d does not take the slots of one input packet" % begin)
        expect(len(group) == len(data), "output packet at slot %d has %d bytes, input %d" % (begin, len(group), len(data)))
        body = [value for _, value in group]
        klass = packet_class(config, data, header_gap)
        if klass == "OTHER":
            expect(body == data, "OTHER packet at slot %d changed" % begin)
        elif klass == "MAIN":
            expect(body[:3] == data[:3] and body[4:] == data[4:] and (len(data) < 4 or body[3] >> 4 == data[3] >> 4),
                   "MAIN packet at slot %d changed beyond its counter" % begin)
            if len(body) >= 4:
                main_out.append(("main", body))
        elif klass == "SPLICE":
            previous = [k for k, start in enumerate(run_starts) if start < begin]
            expect(previous, "inserted packet at slot %d before any SPLICE run" % begin)
            pid = config[wm.LANE_PID_MAIN]
            expect(body[0] == 0x47 and body[1] == pid >> 8 and body[2] == pid & 0xFF,
                   "inserted packet at slot %d has a wrong header" % begin)
            control = body[3] >> 4
            expect(control in (1, 3), "inserted packet at slot %d has control %d" % (begin, control))
            if control == 3 and len(body) > 5:
                # a short inserted packet ends inside its stuffing
                length = body[4]
                stuffing = body[6:5 + length]
                if length:
                    expect(body[5] == 0 and stuffing == [0xFF] * len(stuffing),
                           "inserted packet at slot %d has a bad stuffing field" % begin)
            runs[previous[-1]]["packets"].append(body)
            main_out.append(("inserted", body))
        else:
            raise Failure("%s packet at slot %d reached the output" % (klass, begin))

    # runs against what the generator intended
    entries = builder.expect
    expect(len(runs) == len(entries), "%d SPLICE runs in the input, %d expected" % (len(runs), len(entries)))
    spliced = 0
    for run, entry in zip(runs, entries):
        if entry["used"] is None:
            expect(not run["packets"], "segment %d should be dropped but %d packets were inserted"
                   % (entry["segment"], len(run["packets"])))
            continue
        spliced += 1
        nal = []
        for body in run["packets"]:
            nal += payload_of(body)
        wanted = entry["slice"].rewritten(entry["address"])
        if entry.get("truncated"):
            wanted = wanted[:st.PAYLOAD_SIZE * entry["slots"]]
            expect(nal == wanted, "truncated segment %d differs from the variant's first %d bytes"
                   % (entry["segment"], len(wanted)))
            continue
        expect(len(run["packets"]) == st.output_packets(len(wanted)),
               "segment %d has %d packets, %d expected" % (entry["segment"], len(run["packets"]),
                                                           st.output_packets(len(wanted))))
        check_inserted_nal(nal, entry)
        expect(nal == wanted, "segment %d differs from the re-encoded variant" % entry["segment"])

    # MAIN continuity: gaps stay gaps, inserted packets close up
    input_gaps = 0
    previous = None
    for (begin, data), (config, header_gap) in zip(packets, configs):
        if packet_class(config, data, header_gap) == "MAIN" and len(data) >= 4 and (data[3] >> 4) & 1:
            counter = data[3] & 15
            if previous is not None and counter != (previous + 1) % 16:
                input_gaps += 1
            previous = counter
    output_gaps = 0
    previous = None
    for kind, body in main_out:
        if (body[3] >> 4) & 1:
            counter = body[3] & 15
            if previous is not None and counter != (previous + 1) % 16:
                output_gaps += 1
            previous = counter
    expect(output_gaps == input_gaps, "MAIN output has %d counter gaps, input %d" % (output_gaps, input_gaps))
    return spliced, len(entries) - spliced


def syntax_round_trip(count, seed=1):
    """Write random parameter sets and slice headers and parse them back with the model."""
    import random
    rng = random.Random(seed)
    checked = 0
    for _ in range(count):
        high = rng.random() < 0.5
        sps = st.random_sps(rng, rng.randrange(0, 32), profile=100 if high else rng.choice((66, 77)),
                            explicit_lists=high and rng.random() < 0.7, dense=rng.random() < 0.3)
        if rng.random() < 0.1:
            sps = st.random_sps(rng, rng.randrange(0, 32), profile=244, chroma_format_idc=3)
            sps["separate_colour_plane"] = rng.randint(0, 1)
        if high and sps["scaling_lists"] and rng.random() < 0.5:
            sps["scaling_lists"] = [d if rng.random() < 0.6 else None for d in sps["scaling_lists"]]
        rbsp = st.write_sps(sps)
        if len(rbsp) > wm.SPS_CAP:
            continue
        fields, _ = wm.parse_sps(rbsp)
        for key in ("sps_id", "chroma_format_idc", "separate_colour_plane", "log2_max_frame_num_minus4",
                    "pic_order_cnt_type", "frame_mbs_only"):
            expect(fields[key] == sps[key], "SPS field %s: %r against %r" % (key, fields[key], sps[key]))
        if sps["pic_order_cnt_type"] == 0:
            expect(fields["log2_max_poc_lsb_minus4"] == sps["log2_max_poc_lsb_minus4"], "SPS poc lsb width")
        if sps["pic_order_cnt_type"] == 1:
            expect(fields["delta_pic_order_always_zero"] == sps["delta_pic_order_always_zero"], "SPS poc flag")
        pps = st.random_pps(rng, rng.randrange(0, 128), sps["sps_id"])
        parsed_pps, _ = wm.parse_pps(st.write_pps(pps))
        for key in ("pps_id", "sps_id", "entropy", "bottom_field_pic_order", "num_ref_idx_l0_default",
                    "num_ref_idx_l1_default", "weighted_pred", "weighted_bipred_idc",
                    "deblocking_filter_control_present", "redundant_pic_cnt_present"):
            expect(parsed_pps[key] == pps[key], "PPS field %s" % key)
        nal_type = rng.choice((1, 5))
        kind = st.I_SLICE if nal_type == 5 else rng.choice((st.P_SLICE, st.B_SLICE, st.I_SLICE))
        ref_idc = rng.randint(1, 3) if nal_type == 5 else rng.randint(0, 3)
        slice_fields = st.random_slice(rng, sps, pps, nal_type, ref_idc, kind, rng.random() < 0.5,
                                       rng.random() < 0.5, rng.random() < 0.5 and ref_idc > 0)
        slice_ = st.Slice(sps, pps, slice_fields, rng.randrange(0, 70000), st.random_slice_data(rng, 20))
        first_mb_end, header_end, supported = wm.parse_slice_header(
            slice_.rbsp, lambda ident, byte: parsed_pps if ident == pps["pps_id"] else None,
            lambda ident, byte: fields if ident == sps["sps_id"] else None)
        fits = slice_.header_bytes() <= wm.SLICE_CAP
        expect(supported == fits, "slice support %s, header of %d bytes" % (supported, slice_.header_bytes()))
        if fits:
            expect(first_mb_end == 8 + slice_.first_mb_length, "end of first_mb_in_slice")
            expect(header_end == 8 + slice_.first_mb_length + len(slice_.header_bits), "end of slice header")
        checked += 1
    return checked


def check_case(name, directory, revision):
    case = gc.build_case(name, revision)
    prefix = os.path.join(directory, name)
    cfg = read_words(prefix + ".cfg.hex")
    expect(cfg == [w for pair in case["cfg"] for w in pair], "cfg file differs from the generator")
    regs = read_words(prefix + ".regs.hex")
    registers = dict(zip(regs[0::2], regs[1::2]))
    writes = read_words(prefix + ".writes.hex") if os.path.exists(prefix + ".writes.hex") else []
    expect(writes == [w for write in case["writes"] for w in write], "writes file differs from the generator")
    for lane, builder in enumerate(case["lanes"]):
        words = read_words("%s.lane%d.in.hex" % (prefix, lane))
        stream = [((w >> 8) & 1, w & 0xFF) for w in words]
        gaps = {k: w >> 12 for k, w in enumerate(words) if w >> 12}
        expect(stream == case["streams"][lane], "lane %d input file differs from the generator" % lane)
        expect(gaps == case["gaps"][lane], "lane %d input gaps differ from the generator" % lane)
        words = read_words("%s.lane%d.out.hex" % (prefix, lane))
        output = [(w >> 16, (w >> 8) & 1, w & 0xFF) for w in words]
        try:
            spliced, dropped = check_lane(builder, stream, gaps, output)
        except Failure as failure:
            raise Failure("lane %d: %s" % (lane, failure))
        segments = registers[wm.lane_base(lane) + wm.LANE_SEGMENTS]
        expect(segments & 0xFFFF == spliced and segments >> 16 == dropped,
               "lane %d: SEGMENTS %08x, the output shows %d spliced and %d dropped" % (lane, segments, spliced, dropped))
        errors0 = registers[wm.lane_base(lane) + wm.LANE_ERRORS0]
        errors1 = registers[wm.lane_base(lane) + wm.LANE_ERRORS1]
        fields = {"sync": errors0 & 0xFF, "gaps": errors0 >> 8 & 0xFF, "ignored": errors0 >> 16 & 0xFF,
                  "overflows": errors0 >> 24, "invalid": errors1 & 0xFF, "truncated": errors1 >> 8 & 0xFF,
                  "early": errors1 >> 16 & 0xFF, "late": errors1 >> 24}
        for key, value in fields.items():
            wanted = builder.counts.get(key, 0)
            expect(value == wanted, "lane %d: %s count %d, the case was built for %d" % (lane, key, value, wanted))
        print("  lane %d: %5d bytes in, %5d out, %d spliced, %d dropped" % (lane, len(stream), len(output), spliced, dropped))


def main():
    parser = argparse.ArgumentParser(description="Decode the expected outputs of the cases and check them.")
    parser.add_argument("--cases", help="case folder (default tests/cases, or tests/cases/fallback)")
    parser.add_argument("--revision", type=int, default=0, choices=(0, 1))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    directory = args.cases or (gc.CASES_DIR if args.revision == 0 else os.path.join(gc.CASES_DIR, "fallback"))
    names = args.names or ([name for name, _ in gc.CASES] if args.revision == 0 else ["gaps"])
    failed = 0
    print("syntax round trip of random SPS, PPS and slice headers")
    try:
        print("PASS syntax, %d sets checked" % syntax_round_trip(3000))
    except Failure as failure:
        print("FAIL syntax: %s" % failure)
        failed += 1
    for name in names:
        print("checking %s in %s" % (name, directory))
        try:
            check_case(name, directory, args.revision)
            print("PASS %s" % name)
        except (Failure, OSError, AssertionError) as failure:
            print("FAIL %s: %s" % (name, failure))
            failed += 1
    print("%d of %d checks failed" % (failed, len(names) + 1))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
