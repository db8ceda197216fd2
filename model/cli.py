import argparse
import os
import sys

from model import geometry, records, slice as slice_model


def write_words(path, words, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def sized_geometry(args):
    geom = geometry.load_geometry(args.geometry)
    return geom.with_sizes(lines=args.lines, depths=args.depths, sources=args.sources,
                           record_length=args.record_length)


def command_geometry(args):
    print(geometry.write_geometry(args.out))


def command_frame(args):
    # One frame of point-target records on the link, and the packet it gives.
    geom = sized_geometry(args)
    os.makedirs(args.out, exist_ok=True)
    targets = records.default_targets(geom)
    sequencer = slice_model.FrameSequencer(geom)
    periods = records.idle_periods(args.idle)
    closed = []
    for index in range(geom.reg["sources"]):
        record = records.channel_records(geom, index, targets)
        periods += records.encode_record(record, index, args.counter + index, index == 0)
        periods += records.idle_periods(args.idle)
        lanes = slice_model.beamform_emission(geom, index, record)
        closed += sequencer.header(args.counter + index, index, index == 0, "beamformed", lanes)
    words = slice_model.frame_packet(sequencer.deliver(closed[0]))
    link_path = os.path.join(args.out, "link.hex")
    packet_path = os.path.join(args.out, "frame.hex")
    records.write_link_periods(link_path, periods)
    write_words(packet_path, words, f"model/cli.py frame packet: {len(words)} words")
    print(f"{link_path}: {len(periods)} periods; {packet_path}: {len(words)} words")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cli")
    parser.add_argument("--geometry", help="geometry file (tests/cases/geometry.json)")
    parser.add_argument("--lines", type=int)
    parser.add_argument("--depths", type=int)
    parser.add_argument("--sources", type=int)
    parser.add_argument("--record-length", type=int)
    commands = parser.add_subparsers(dest="command", required=True)

    sub = commands.add_parser("geometry", help="write the committed geometry file")
    sub.add_argument("--out")
    sub.set_defaults(run=command_geometry)

    sub = commands.add_parser("frame", help="link periods and host packet of one frame")
    sub.add_argument("--out", required=True, help="folder")
    sub.add_argument("--counter", type=int, default=0, help="first emission counter")
    sub.add_argument("--idle", type=int, default=4, help="idle periods between records")
    sub.set_defaults(run=command_frame)

    args = parser.parse_args(argv)
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
