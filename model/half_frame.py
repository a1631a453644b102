#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import perf_model  # noqa: E402
import reproject_model as ref  # noqa: E402


# The aligned frame of the bench's half run: EAC from 512-pixel faces to 256-pixel faces with
# no rotation, and a window of 2 x 1 tiles at (5, 1), so that every pair takes half resolution.
def aligned_registers():
    regs = ref.eac_registers(4, 512, ref.IDENTITY)
    regs.update(win_x0=5, win_y0=1, win_cols=2, win_rows=1)
    return regs


# The defaults of the performance model's command line.
def model_options(box_queue):
    return argparse.Namespace(walk='spec', distance=3, write_buffer=4, half_buffer=2, commit_queue=8,
                              box_queue=box_queue, allocate_delay=2, lanes=2)


def main(argv):
    parser = argparse.ArgumentParser(description='Performance model of the aligned half-resolution frame.')
    parser.add_argument('--box-queue', type=int, nargs='+', default=[8, 1])
    args = parser.parse_args(argv[1:])

    regs = aligned_registers()
    print('half aligned: F_in %d, F_out %d, window %d x %d tiles at (%d, %d)' % (
        regs['in_face_size'], 64 * regs['out_face_tiles'], regs['win_cols'], regs['win_rows'],
        regs['win_x0'], regs['win_y0']))
    for box_queue in args.box_queue:
        options = model_options(box_queue)
        order, slots = perf_model.stream(regs, options.walk, options.distance, options.lanes)
        stats = perf_model.Model(regs, slots, order, options).run()
        print('  box queue %d: %d cycles, %d demand misses, %d fetches' % (
            box_queue, stats['cycles'], stats['demand_misses'], stats['fetches']))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
