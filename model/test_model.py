import time

import pytest

from rxc_model import (RECIPROCAL_CORRECTION, RxcModel, reciprocal, round_tap,
                       sat16, sat24, step_floor)

IDLE = (0, 0, 0, 0)


def pins(hg=IDLE, lg=IDLE, start=0, hg1=IDLE, lg1=IDLE):
    return {"chirp_start": start,
            "ch": [{"hg": hg, "lg": lg}, {"hg": hg1, "lg": lg1}]}


def configured(taps=8, max_chirp_len=1024, **registers):
    model = RxcModel(taps, max_chirp_len)
    for address, value in registers.items():
        model.write_reg(int(address[1:], 16), value)
    model.deliver_config()
    return model


def run(model, stimulus, cycles):
    return [model.step(stimulus(model.cycle)) for _ in range(cycles)]


# RECIPROCAL
def test_correction_table_matches_midpoint_error():
    for index, entry in enumerate(RECIPROCAL_CORRECTION):
        m = (2 * index + 1) / 16
        assert entry == round(512 * m * (1 - m) / (2 * (1 + m)))


@pytest.mark.parametrize("power, expected", [
    (1, (0, 498)),
    (3, (1, 344)),
    (1024, (10, 498)),
    (1536, (10, 344)),
    (21024, (14, 398)),
    (31024, (14, 276)),
    (65535, (15, 249)),
])
def test_reciprocal_hand_values(power, expected):
    assert reciprocal(power) == expected


def test_reciprocal_error_under_three_percent():
    for power in range(1, 1 << 17, 7):
        exponent, q9 = reciprocal(power)
        assert abs(q9 * 2.0 ** -(exponent + 9) * power - 1) < 0.03


# ARITHMETIC
def test_saturation_and_tap_rounding():
    assert sat16(40000) == 32767 and sat16(-40000) == -32768 and sat16(-5) == -5
    assert sat24(1 << 23) == (1 << 23) - 1 and sat24(-(1 << 23) - 1) == -(1 << 23)
    assert round_tap(16229 * 256 + 127) == 16229
    assert round_tap(16229 * 256 + 128) == 16230
    assert round_tap(-128) == 0
    assert round_tap(-129) == -1
    assert round_tap((1 << 23) - 1) == 32767


def test_step_floor():
    assert [step_floor(taps) for taps in range(4, 11)] == [1, 1, 0, 0, 0, 0, 0]


# LATENCY
@pytest.mark.parametrize("taps", [4, 5, 8, 10])
@pytest.mark.parametrize("length", [64, 65, 100])
def test_latency_is_length_plus_twelve_plus_reference_delay(taps, length):
    model = configured(taps, r02=length, r01=0x0004)
    first = 3
    outputs = run(model, lambda n: pins(hg=(n, -n, 1, 0), lg=(1, 0, 1, 0),
                                        start=int(n == first)), first + length + 40)
    latency = length + 12 + taps // 2
    valid = [n for n, out in enumerate(outputs) if out["ch"][0]["valid"]]
    assert valid[0] == first + latency
    for n in valid:
        assert outputs[n]["ch"][0]["i"] == n - latency
        assert outputs[n]["ch"][0]["q"] == -(n - latency)
    assert outputs[first + latency]["ch"][0]["chirp_start"] == 1


# DERIVATIVE
def test_derivative_identity_and_chirp_length_reset():
    model = RxcModel(9, max_chirp_len=512)
    assert model.read_reg(0x00) == (1, 0x5392)
    assert RxcModel(4, max_chirp_len=512).read_reg(0x00) == (1, 0x5342)
    assert model.read_reg(0x02) == (1, 512)
    model.write_reg(0x02, 1024)
    model.ring_reset()
    assert model.read_reg(0x02) == (1, 512)
    with pytest.raises(ValueError):
        RxcModel(9, max_chirp_len=256)


@pytest.mark.parametrize("longest, written, used", [
    (512, 10, 64),
    (512, 511, 511),
    (512, 512, 512),
    (512, 600, 512),
    (512, 1024, 512),
    (512, 0x7FF, 512),
    (1024, 600, 600),
    (1024, 0x7FF, 1024),
])
def test_chirp_length_clamp_and_read_back(longest, written, used):
    model = configured(9, longest, r02=written, r01=0x0004)
    assert model.read_reg(0x02) == (1, written)
    first = 3
    outputs = run(model, lambda n: pins(hg=(n, -n, 1, 0), lg=(1, 0, 1, 0),
                                        start=int(n == first)), first + used + 40)
    valid = [n for n, out in enumerate(outputs) if out["ch"][0]["valid"]]
    assert valid[0] == first + used + 16
    assert all(outputs[n]["ch"][0]["i"] == n - used - 16 for n in valid)


# The first chirp has no idle gap after it, so a change of L in use drops it
# whole, and 600 written over 512 changes nothing.
@pytest.mark.parametrize("old_length, kept", [(511, 0), (512, 512)])
def test_derivative_write_of_600_runs_at_512(old_length, kept):
    model = configured(9, 512, r02=old_length, r01=0x0004)
    change = 10 + old_length
    stimulus = lambda n: pins(hg=(n, 0, 1, 0), lg=(0, 0, 1, 0), start=int(n in (10, change)))
    outputs = run(model, stimulus, 100)
    model.write_reg(0x02, 600)
    model.deliver_config()
    outputs += run(model, stimulus, change + 512 + 40 - model.cycle)
    assert model.read_reg(0x02) == (1, 600)
    sent = [(n, out["ch"][0]["i"]) for n, out in enumerate(outputs) if out["ch"][0]["valid"]]
    old = [(n, value) for n, value in sent if value < change]
    new = [(n, value) for n, value in sent if value >= change]
    assert all(n == value + old_length + 16 for n, value in old)
    assert len(old) == kept
    assert new[0] == (change + 512 + 16, change)
    assert all(n == value + 512 + 16 for n, value in new)


# FIR
def test_fir_rounding_and_saturation():
    model = configured(8, r01=0x0008, r02=64, r03=0, r07=32767)
    values = {2: 2047, 3: -2048, 4: 3, 5: -3}
    outputs = run(model, lambda n: pins(hg=(0, 0, 1, 0), lg=(values.get(n, 0), 0, 1, 0),
                                        start=int(n == 1)), 200)
    latency = 64 + 16
    assert [outputs[n + latency]["ch"][0]["i"] for n in (2, 3)] == [32767, -32768]

    model = configured(8, r01=0x0008, r02=64, r03=0)
    outputs = run(model, lambda n: pins(hg=(0, 0, 1, 0), lg=(values.get(n, 0), 0, 1, 0),
                                        start=int(n == 1)), 200)
    assert [outputs[n + latency]["ch"][0]["i"] for n in (4, 5)] == [48, -48]
    assert all(outputs[n + latency]["ch"][0]["path"] == 1 for n in (4, 5))

    # exact half LSB rounds up
    model = configured(8, r01=0x0008, r02=64, r03=0, r07=512)
    values = {2: 1, 3: -1}
    outputs = run(model, lambda n: pins(hg=(0, 0, 1, 0), lg=(values.get(n, 0), 0, 1, 0),
                                        start=int(n == 1)), 200)
    assert [outputs[n + latency]["ch"][0]["i"] for n in (2, 3)] == [1, 0]


# NLMS
@pytest.mark.parametrize("taps, mu_shift, tap, land, delta", [
    (4, 4, 3, 14, 1166),
    (4, 0, 3, 14, 9328),
    (6, 0, 2, 15, 12937),
])
def test_first_update(taps, mu_shift, tap, land, delta):
    model = configured(taps, r01=0x0001, r04=mu_shift)
    stimulus = lambda n: pins(hg=(1600, 0, 1, 0), lg=(100, 0, 1, 0), start=int(n == 1))
    run(model, stimulus, land)
    channel = model.channels[0]
    assert channel.taps(channel.active_set) == [(0, 0)] * (taps // 2) + [(16229 * 256, 0)] + \
        [(0, 0)] * (taps - taps // 2 - 1)
    run(model, stimulus, 1)
    assert channel.taps(channel.active_set)[tap] == (delta, 0)
    assert model.channels[1].taps(0)[tap] == (0, 0)


def test_power_doubling_drops_update():
    model = configured(4, r01=0x0001)
    stimulus = lambda n: pins(hg=(1600, 0, 1, 0), lg=(100 if n < 20 else 400, 0, 1, 0),
                              start=int(n == 1))
    run(model, stimulus, 40)
    channel = model.channels[0]
    before = channel.taps(0)
    model2 = configured(4, r01=0x0001)
    run(model2, lambda n: pins(hg=(1600, 0, 1, 0), lg=(100, 0, 1, 0), start=int(n == 1)), 40)
    assert before != model2.channels[0].taps(0)


def test_converges_to_complex_gain_and_delay():
    model = configured(8, r01=0x0003, r02=1024, r04=2)
    state = [1]

    def noise():
        state[0] = (state[0] * 1103515245 + 12345) & 0x7FFFFFFF
        return (state[0] >> 16) % 192 - 96

    history = [(0, 0)] * 4
    def stimulus(n):
        x = (noise(), noise())
        history.append(x)
        old = history[-2]
        hg = (old[0] * 12 - old[1] * 5, old[0] * 5 + old[1] * 12)
        return pins(hg=(hg[0], hg[1], 1, 0), lg=(x[0], x[1], 1, 0), start=int(n % 2000 == 2))
    run(model, stimulus, 6000)
    taps = model.channels[0].taps(model.channels[0].active_set)
    assert abs(taps[5][0] / 2 ** 18 - 12) < 0.1 and abs(taps[5][1] / 2 ** 18 - 5) < 0.1
    assert all(abs(value) < 2 ** 18 * 0.1 for index, tap in enumerate(taps)
               if index != 5 for value in tap)


# CHIRP BUFFER
@pytest.mark.parametrize("old_length, last_kept", [(101, 48), (100, 50)])
def test_length_change_keeps_only_samples_before_old_delay(old_length, last_kept):
    model = configured(8, r01=0x0004, r02=old_length)
    change = 150

    def stimulus(n):
        return pins(hg=(n, 0, 1, 0), lg=(0, 0, 1, 0), start=int(n in (10, change)))
    outputs = []
    for _ in range(change):
        outputs.append(model.step(stimulus(model.cycle)))
    model.write_reg(0x02, 64)
    model.deliver_config()
    for _ in range(200):
        outputs.append(model.step(stimulus(model.cycle)))
    sent = [(n, out["ch"][0]["i"]) for n, out in enumerate(outputs) if out["ch"][0]["valid"]]
    old = [(n, value) for n, value in sent if value < change]
    new = [(n, value) for n, value in sent if value >= change]
    assert [value for _, value in old] == list(range(10, last_kept + 1))
    assert all(n == value + old_length + 16 for n, value in old)
    assert new[0] == (change + 64 + 16, change)
    assert all(n == value + 64 + 16 for n, value in new)


# SELECTOR
def test_crossfade_hand_values():
    model = configured(8, r01=0x0004, r02=64, r03=0x000A)
    clipped = {205, 304}

    def stimulus(n):
        hg = (1000, 0, 1, int(n in clipped))
        return pins(hg=hg, lg=(100, 0, 1, 0), start=int(n in (100, 200, 300)))
    outputs = []
    for _ in range(150):
        outputs.append(model.step(stimulus(model.cycle)))
    model.write_reg(0x01, 0x0008)
    model.deliver_config()
    for _ in range(100):
        outputs.append(model.step(stimulus(model.cycle)))
    model.write_reg(0x01, 0x0004)
    model.deliver_config()
    for _ in range(200):
        outputs.append(model.step(stimulus(model.cycle)))

    values = lambda start: [outputs[start + 80 + i]["ch"][0]["i"] for i in range(7)]
    assert values(100) == [1000] * 7
    assert values(200) == [1146, 1293, 1439, 1585, 1585, 1585, 1585]
    assert values(300) == [1439, 1293, 1146, 1000, 1585, 1000, 1000]
    assert [outputs[start + 80]["ch"][0]["path"] for start in (100, 200, 300)] == [0, 1, 0]
    assert model.channels[0].subst == 1
    model.refresh_status()
    assert model.read_reg(0x25) == (1, 1)


# PATH DECISION
def path_chirps(model, plan):
    """One chirp of 64 samples every 100 cycles for each (CTRL, ch0 clips, ch1 clips) of the plan. The
    HG clips come first in the chirp, and CTRL reaches the core before the chirp start."""
    results = []
    for ctrl, clips0, clips1 in plan:
        model.write_reg(0x01, ctrl)
        model.deliver_config()
        base = model.cycle + 2

        def stimulus(n):
            index = n - base
            return pins(hg=(100, 0, 1, int(0 <= index < clips0)), lg=(6, 0, 1, 0),
                        hg1=(-100, 0, 1, int(0 <= index < clips1)), lg1=(-6, 0, 1, 0),
                        start=int(index == 0))
        outputs = run(model, stimulus, 100)
        first = next(n for n, out in enumerate(outputs) if out["ch"][0]["chirp_start"])
        model.refresh_status()
        results.append({
            "status": model.read_reg(0x24)[1] & 3,
            "clips": (model.read_reg(0x20)[1], model.read_reg(0x22)[1]),
            "flags": [out["ch"][channel]["path"] for out in outputs for channel in range(2)
                      if out["ch"][channel]["chirp_start"]],
            "ch0": [out["ch"][0]["i"] for out in outputs[first:first + 10]]})
    return results


def test_path_hold_keeps_last_decision():
    model = configured(8, r01=0x000C, r02=64, r03=0x000B, r06=2)
    results = path_chirps(model, [
        (0x000C, 5, 5),     # ch0 holds HG from reset, ch1 automatic
        (0x0030, 5, 0),     # ch0 automatic, ch1 holds LG
        (0x003C, 0, 0),     # both hold LG
        (0x0034, 0, 5),     # ch0 forced HG, ch1 holds LG
        (0x001C, 5, 5),     # ch0 holds HG after a forced decision, ch1 forced HG
        (0x002C, 9, 0),     # ch0 holds HG, ch1 forced LG
        (0x0000, 0, 0),     # both automatic
        (0x003C, 5, 5),     # both hold HG after an automatic decision
    ])
    assert [result["status"] for result in results] == [0b10, 0b11, 0b11, 0b10, 0b00, 0b10, 0b00, 0b00]
    assert [result["clips"] for result in results] == \
        [(5, 5), (5, 0), (0, 0), (0, 5), (5, 5), (9, 0), (0, 0), (5, 5)]
    assert [result["flags"] for result in results] == \
        [[0, 1], [1, 1], [1, 1], [0, 1], [0, 0], [0, 1], [0, 0], [0, 0]]


def test_path_hold_after_core_reset_is_high_gain():
    model = configured(8, r01=0x0000, r02=64, r06=2)
    assert path_chirps(model, [(0x0000, 5, 5)])[0]["status"] == 0b11
    model.core_reset()
    model.write_reg(0x01, 0x003C)
    model.deliver_config()
    run(model, lambda n: pins(), 60)
    result = path_chirps(model, [(0x003C, 5, 5)])[0]
    assert (result["status"], result["clips"], result["flags"]) == (0b00, (5, 5), [0, 0])


def test_path_hold_has_no_crossfade():
    model = configured(8, r01=0x0000, r02=64, r03=0x000B, r06=2)
    decided, held = (result["ch0"] for result in path_chirps(model, [(0x0000, 0, 0), (0x000C, 0, 0)]))
    assert decided == held == [100] * 10
    fading, held = (result["ch0"] for result in path_chirps(model, [(0x0000, 3, 0), (0x000C, 0, 0)]))
    lg = fading[0]
    assert fading[:3] == [lg] * 3 and len(set(fading[3:8])) > 1 and fading[8:] == [lg] * 2
    assert held == [lg] * 10


# TAP STORE
def test_ring_write_and_read_of_live_profile():
    model = configured(8, r01=0x0000)
    model.step(pins())
    model.refresh_status()
    assert model.read_reg(0x24) == (1, 4)

    model.write_reg(0x10, 0x0002)
    model.write_reg(0x11, 0x1234)
    model.write_reg(0x12, 0xFFFE)
    assert model.write_reg(0x13, 1) == 1
    assert model.write_reg(0x13, 2) == 3
    assert model.read_reg(0x14) == (1, 3)
    model.deliver_tap_command()
    for _ in range(15):
        model.step(pins())
    model.refresh_status()
    assert model.read_reg(0x14)[1] & 1 == 1
    model.step(pins())
    model.refresh_status()
    assert model.read_reg(0x14) == (1, 2)
    channel = model.channels[0]
    assert channel.taps(0)[2] == (0x1234 * 256, -2 * 256)
    assert channel.store_word(0, 4) == (16229, 0)
    assert channel.store_word(0, 12) == (0, 0)
    assert channel.saved[0]

    channel.write_tap(0, 2, 0x1234 * 256 + 200, -2 * 256 - 129)
    model.write_reg(0x13, 2)
    model.deliver_tap_command()
    model.step(pins())
    model.refresh_status()
    assert model.read_reg(0x15) == (1, 0x1235)
    assert model.read_reg(0x16) == (1, 0xFFFD)

    model.write_reg(0x10, 0x0134)
    model.write_reg(0x13, 2)
    model.deliver_tap_command()
    model.step(pins())
    model.refresh_status()
    assert model.read_reg(0x15) == (1, 16229)


def test_alternating_profiles_write_back_rounded():
    model = configured(8, r01=0x0001, r02=64, r09=1, r0A=0x0010)
    channel = model.channels[0]
    period = 100
    starts = {5, 5 + period, 5 + 2 * period}
    stimulus = lambda n: pins(hg=(1600, 300, 1, 0), lg=(100, 20, 1, 0), start=int(n in starts))
    run(model, stimulus, 6 + period + 4 + 6)
    swap = 5 + period + 1 + 4
    assert channel.active_set == 1 and channel.profile_of(1) == 1
    drained = channel.taps(0)
    assert channel.set_state(0)["adapted"]
    run(model, stimulus, swap + 8 + 8 - model.cycle)
    assert channel.saved[0]
    assert channel.profile_of(0) is None
    assert [channel.store_word(0, slot) for slot in range(8)] == \
        [(round_tap(a), round_tap(b)) for a, b in drained]


def test_register_file_rules():
    model = RxcModel(10)
    assert model.read_reg(0x00) == (1, 0x52A2)
    assert [model.read_reg(address)[1] for address in (1, 2, 3, 4, 5, 7)] == \
        [3, 1024, 14, 4, 1024, 16229]
    assert model.write_reg(0x00, 1) == 2
    assert model.write_reg(0x0E, 1) == 2
    assert model.read_reg(0x20) == (2, 0)
    assert model.write_reg(0x13, 1) == 2
    assert model.write_reg(0x02, 0xFFFF) == 1
    assert model.read_reg(0x02) == (1, 0x7FF)
    model.ring_reset()
    assert model.read_reg(0x02) == (1, 1024)


@pytest.mark.parametrize("taps", [4, 8, 10])
def test_identity_carries_taps_and_revision(taps):
    model = RxcModel(taps)
    status, value = model.read_reg(0x00)
    assert status == 1
    assert (value >> 8, (value >> 4) & 0xF, value & 0xF) == (0x52, taps, 2)


def test_not_ready_before_configuration():
    model = RxcModel(8)
    outputs = run(model, lambda n: pins(hg=(5, 5, 1, 0), lg=(5, 5, 1, 0), start=int(n == 1)), 200)
    assert not model.ready
    assert not any(out["ch"][0]["valid"] for out in outputs)


# SPEED
def test_twenty_thousand_cycles_under_ten_seconds():
    model = configured(8, r02=512)
    samples = [pins(hg=(n % 2000 - 1000, 7 * n % 2000 - 1000, 1, int(n % 997 == 0)),
                    lg=(n % 125 - 62, 7 * n % 125 - 62, 1, 0),
                    start=int(n % 600 == 3),
                    hg1=(n % 1000 - 500, 0, 1, 0), lg1=(n % 63 - 31, 0, 1, 0))
               for n in range(20000)]
    begin = time.perf_counter()
    for sample in samples:
        model.step(sample)
    assert time.perf_counter() - begin < 10


def test_ring_write_wins_over_update_in_same_cycle():
    model = configured(8, r01=0x0001, r02=1024)
    channel = model.channels[0]
    stimulus = lambda n: pins(hg=(1600, 300, 1, 0), lg=(100, 20, 1, 0), start=int(n == 2))
    model.step(pins())
    model.refresh_status()
    model.write_reg(0x10, 0x0003)
    model.write_reg(0x13, 1)
    model.deliver_tap_command()
    run(model, stimulus, 60)
    assert channel.saved[0]

    # find an update that lands on tap 3 and write that tap in its landing cycle
    while not any(update[2] == 3 for update in channel.updates):
        model.step(stimulus(model.cycle))
    land = next(update for update in channel.updates if update[2] == 3)
    run(model, stimulus, land[0] - model.cycle)
    model.refresh_status()
    model.write_reg(0x11, 7)
    model.write_reg(0x12, 0xFFFF)
    assert model.write_reg(0x13, 1) == 1
    model.deliver_tap_command()
    model.step(stimulus(model.cycle))
    assert channel.taps(0)[3] == (7 * 256, -256)
    assert channel.store_word(0, 3) == (7, -1)

    next_update = next(update for update in channel.updates if update[2] == 3)
    run(model, stimulus, next_update[0] - model.cycle + 1)
    assert channel.taps(0)[3] == (sat24(7 * 256 + next_update[3]), sat24(-256 + next_update[4]))


def test_command_waits_from_swap_to_end_of_prefetch():
    model = configured(8, r01=0x0001, r02=64, r09=1, r0A=0x0010)
    channel = model.channels[0]
    starts = {5, 105}
    stimulus = lambda n: pins(hg=(1600, 300, 1, 0), lg=(100, 20, 1, 0), start=int(n in starts))
    run(model, stimulus, 5 + 100 + 5)
    model.refresh_status()
    swap = 105 + 1 + 4
    assert model.cycle == swap
    model.write_reg(0x10, 0x0000)
    model.write_reg(0x13, 2)
    model.deliver_tap_command()

    # write-back of 8 slots, then the prefetch of profile 0 reads 8 slots
    run(model, stimulus, 8 + 8 + 7)
    assert model.done_ident is None and not channel.set_valid[0]
    model.step(stimulus(model.cycle))
    assert model.done_ident is None and channel.profile_of(0) == 0
    model.step(stimulus(model.cycle))
    assert model.done_ident == model.issued_ident
    assert channel.profile_of(1 - channel.active_set) == 0
    assert model.tap_rdata == channel.store_word(0, 0)


def test_configuration_capture_and_chirp_start_same_cycle():
    model = configured(8, r01=0x0004, r02=64, r03=0)
    stimulus = lambda n: pins(hg=(n, 0, 1, 0), lg=(0, 0, 1, 0), start=int(n in (2, 100, 200)))
    run(model, stimulus, 101)
    model.write_reg(0x02, 80)
    model.deliver_config()
    outputs = run(model, stimulus, 100)
    model.deliver_config()
    outputs += run(model, stimulus, 200)

    def latency(pin):
        return next(n + 101 for n, out in enumerate(outputs)
                    if out["ch"][0]["valid"] and out["ch"][0]["i"] == pin) - pin
    assert latency(100) == 64 + 16
    assert latency(200) == 80 + 16


@pytest.mark.parametrize("gap, path", [(101, None), (102, 1), (103, 1)])
def test_length_change_keeps_decisions_of_output_chirps(gap, path):
    model = configured(8, r02=101, r03=0)
    first = 10
    stimulus = lambda n: pins(hg=(n, 0, 1, int(first <= n < first + 101)), lg=(0, 0, 1, 0),
                              start=int(n in (first, first + gap)))
    outputs = run(model, stimulus, first + 1)
    model.write_reg(0x02, 64)
    model.deliver_config()
    outputs += run(model, stimulus, 300)
    start = outputs[first + 101 + 16]["ch"][0]
    assert start["chirp_start"] == (path is not None)
    if path is not None:
        assert start["path"] == path


def test_core_reset_clears_outputs_and_status():
    model = configured(8, r02=64)
    stimulus = lambda n: pins(hg=(n, 0, 1, 1), lg=(0, 0, 1, 0), start=int(n % 100 == 2))
    run(model, stimulus, 150)
    model.refresh_status()
    assert model.read_reg(0x20) == (1, 64)
    model.core_reset()
    assert model.read_reg(0x20) == (2, 0)
    outputs = run(model, stimulus, 200)
    assert not any(out["ch"][0]["valid"] or out["ch"][0]["chirp_start"] for out in outputs)
    model.refresh_status()
    assert model.read_reg(0x24) == (2, 0)
    model.deliver_config()
    outputs = run(model, stimulus, 200)
    valid = [n + 350 for n, out in enumerate(outputs) if out["ch"][0]["valid"]]
    assert valid[0] == 402 + 64 + 16


def test_tap_read_result_kept_through_core_reset():
    model = configured(8, r02=64)
    run(model, lambda n: pins(), 40)
    model.refresh_status()
    model.write_reg(0x10, 0x0032)
    model.write_reg(0x11, 0x4BDA)
    model.write_reg(0x13, 1)
    model.deliver_tap_command()
    run(model, lambda n: pins(), 40)
    model.refresh_status()
    model.write_reg(0x13, 2)
    model.deliver_tap_command()
    run(model, lambda n: pins(), 10)
    model.refresh_status()
    assert model.read_reg(0x15) == (1, 0x4BDA)

    model.core_reset()
    model.refresh_status()
    assert model.read_reg(0x15) == (1, 0x4BDA)
    model.deliver_config()
    run(model, lambda n: pins(), 40)
    model.refresh_status()
    assert model.read_reg(0x15) == (1, 0x4BDA)
    model.ring_reset()
    assert model.read_reg(0x15) == (1, 0)
