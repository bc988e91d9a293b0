#!/usr/bin/env python3
# Partition bench vectors

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tone_model as model  # noqa: E402

END = "F" * 20


def job_line(job, check, gap):
    value = (job.last | job.buffer << 1 | job.active << 2 | job.ru << 3 | job.coding << 6
             | job.modulation << 7 | job.iss << 10 | job.offset << 13 | job.tone_base << 23
             | check << 35 | gap << 40)
    return f"{value:020X}"


def entry_line(lanes, last, check):
    value = last | check << 75
    for lane, (valid, i, q, tone) in enumerate(lanes):
        value |= (tone & 0xFFF) << (1 + 12 * lane)
        value |= (q & 0xFFF) << (25 + 12 * lane)
        value |= (i & 0xFFF) << (49 + 12 * lane)
        value |= valid << (73 + lane)
    return f"{value:020X}"


def random_job(rng, ru, coding, modulation, iss, buffer, active=1):
    words = model.stream_words(ru, modulation)
    offset = rng.randrange(0, model.BUFFER_WORDS - words + 1)
    tone_base = rng.randrange(0, 4096 - model.RU_DATA_TONES[ru])
    return model.Job(active=active, ru=ru, coding=coding, modulation=modulation, iss=iss,
                     offset=offset, tone_base=tone_base, buffer=buffer, last=0)


def in_specification(job):
    return job.coding == model.LDPC or model.bcc_allowed(job.ru, job.modulation, job.iss + 1)


def expected_entries(job, buffers):
    steps = model.RU_STEPS[job.ru]
    check = 1 if in_specification(job) or not job.active else 0
    if check:
        entries = model.lane_steps(job, buffers[job.buffer])
    else:
        entries = [((0, 0, 0, 0), (0, 0, 0, 0))] * steps
    lines = []
    for step, lanes in enumerate(entries):
        last = job.last if step == steps - 1 else 0
        lines.append(entry_line(lanes, last, check))
    return lines


def mark_passes(rng, jobs):
    # End a pass every few descriptors of one buffer.
    for buffer in (0, 1):
        own = [job for job in jobs if job.buffer == buffer]
        for index, job in enumerate(own):
            job.last = 1 if index == len(own) - 1 or rng.random() < 0.15 else 0


def write_phase(folder, name, jobs, buffers, rng, gaps):
    with open(folder / f"jobs_{name}.hex", "w") as handle:
        for job in jobs:
            check = 1 if in_specification(job) or not job.active else 0
            gap = rng.choice((0, 0, 0, 1, 3, 20)) if gaps else 0
            handle.write(job_line(job, check, gap) + "\n")
        handle.write(END + "\n")
    count = 0
    with open(folder / f"expect_{name}.hex", "w") as handle:
        for job in jobs:
            for line in expected_entries(job, buffers):
                handle.write(line + "\n")
                count += 1
        handle.write(END + "\n")
    print(f"phase {name}: {len(jobs)} descriptors, {count} entries")


def write_buffer(folder, name, words):
    with open(folder / f"buffer_{name}.hex", "w") as handle:
        for word in words:
            handle.write(f"{word:016X}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    # Fill both buffers, then rewrite buffer 0 for the last phase
    first = [[rng.getrandbits(64) for _ in range(model.BUFFER_WORDS)] for _ in range(2)]
    second = [[rng.getrandbits(64) for _ in range(model.BUFFER_WORDS)], first[1]]
    write_buffer(folder, "a0", first[0])
    write_buffer(folder, "a1", first[1])
    write_buffer(folder, "b0", second[0])

    # Phase a: every size, coding, modulation and rotation, over both buffers, random ready
    jobs = []
    for ru in range(8):
        for modulation in range(7):
            jobs.append(random_job(rng, ru, model.LDPC, modulation, 0, rng.randrange(2)))
    for ru in range(4):
        for modulation in range(5):
            for iss in range(4):
                jobs.append(random_job(rng, ru, model.BCC, modulation, iss, rng.randrange(2)))
    for ru in range(8):
        jobs.append(random_job(rng, ru, rng.randrange(2), rng.randrange(7), rng.randrange(4),
                               rng.randrange(2), active=0))
    for ru, modulation in ((4, 2), (7, 6), (1, 5), (3, 6)):
        jobs.append(random_job(rng, ru, model.BCC, modulation, 1, rng.randrange(2)))
    rng.shuffle(jobs)
    mark_passes(rng, jobs)
    write_phase(folder, "a", jobs, first, rng, gaps=True)

    # Phase b: buffer 1 only, full rate, while buffer 0 is rewritten
    jobs = []
    for _ in range(40):
        coding = rng.randrange(2)
        if coding == model.BCC:
            job = random_job(rng, rng.randrange(4), coding, rng.randrange(5), rng.randrange(4), 1)
        else:
            job = random_job(rng, rng.randrange(8), coding, rng.randrange(7), 0, 1)
        jobs.append(job)
    mark_passes(rng, jobs)
    write_phase(folder, "b", jobs, first, rng, gaps=False)

    # Phase c: the rewritten buffer 0 and buffer 1, random ready
    jobs = []
    for _ in range(60):
        coding = rng.randrange(2)
        buffer = rng.randrange(2)
        if coding == model.BCC:
            job = random_job(rng, rng.randrange(4), coding, rng.randrange(5), rng.randrange(4), buffer)
        else:
            job = random_job(rng, rng.randrange(8), coding, rng.randrange(7), 0, buffer)
        jobs.append(job)
    mark_passes(rng, jobs)
    write_phase(folder, "c", jobs, second, rng, gaps=True)


if __name__ == "__main__":
    main()
