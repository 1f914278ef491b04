import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.interrupt import ADC_OVR, IRQ_ACTIVE_LOW, IRQ_ENABLE, OVR_IRQ_ENABLE, Interrupt


def run(interrupt, cycles, **inputs):
    return [interrupt.step(**inputs) for _ in range(cycles)]


def pending_overrange(release="1.1"):
    interrupt = Interrupt(release)
    interrupt.step(control=OVR_IRQ_ENABLE)
    interrupt.step(overrange=1)
    run(interrupt, 2)
    assert interrupt.adc_ovr == 1 and interrupt.host_irq == 1
    return interrupt


def test_reset_values():
    interrupt = Interrupt()
    assert (interrupt.control, interrupt.status, interrupt.host_irq) == (0, 0, 0)

    # frame and overrange with both enables clear
    assert run(interrupt, 4, overrange=1, frame_ready=1) == [0] * 4
    assert interrupt.status == ADC_OVR | 1


def test_frame_source():
    interrupt = Interrupt()
    interrupt.step(control=IRQ_ENABLE)
    assert run(interrupt, 3, frame_ready=1) == [1, 1, 1]
    assert run(interrupt, 2) == [0, 0]
    assert interrupt.adc_ovr == 0


def test_overrange_source():
    interrupt = pending_overrange()

    # sticky after the pulse, released by w1c
    assert run(interrupt, 3) == [1, 1, 1]
    assert run(interrupt, 2, status=ADC_OVR) == [1, 0]
    assert run(interrupt, 3) == [0, 0, 0]

    # released by clearing the enable, bit kept
    interrupt.step(overrange=1)
    assert run(interrupt, 2) == [1, 1]
    assert run(interrupt, 2, control=0) == [1, 0]
    assert interrupt.adc_ovr == 1
    assert run(interrupt, 2, control=OVR_IRQ_ENABLE) == [0, 1]


def test_both_sources():
    interrupt = pending_overrange()
    interrupt.step(control=IRQ_ENABLE | OVR_IRQ_ENABLE, frame_ready=1)

    # clear the overrange, the frame holds host_irq
    assert run(interrupt, 4, status=ADC_OVR, frame_ready=1) == [1] * 4
    assert interrupt.adc_ovr == 0

    # overrange back, frame queue empties
    interrupt.step(overrange=1, frame_ready=1)
    assert run(interrupt, 4) == [1] * 4
    assert interrupt.adc_ovr == 1


def test_clear_meets_new_overrange():
    interrupt = pending_overrange()
    assert interrupt.step(overrange=1, status=ADC_OVR) == 1
    assert interrupt.adc_ovr == 1
    assert run(interrupt, 4) == [1] * 4
    assert interrupt.adc_ovr == 1


def test_lasting_overrange():
    interrupt = pending_overrange()
    assert run(interrupt, 6, overrange=1, status=ADC_OVR) == [1] * 6
    assert interrupt.adc_ovr == 1

    # only the enable releases it
    assert run(interrupt, 2, overrange=1, control=0) == [1, 0]
    assert run(interrupt, 4, overrange=1) == [0] * 4
    assert interrupt.adc_ovr == 1


# rise and fall of each of the four bits: setup, change, held inputs and the level after the change
FRAME = {"frame_ready": 1}
FOLLOW_CASES = [
    ({}, {"control": IRQ_ENABLE, "frame_ready": 1}, FRAME, 1),
    ({"control": IRQ_ENABLE, "frame_ready": 1}, {"control": 0, "frame_ready": 1}, FRAME, 0),
    ({"control": IRQ_ENABLE}, FRAME, FRAME, 1),
    ({"control": IRQ_ENABLE, "frame_ready": 1}, {}, {}, 0),
    ({"overrange": 1}, {"control": OVR_IRQ_ENABLE}, {}, 1),
    ({"overrange": 1, "control": OVR_IRQ_ENABLE}, {"control": 0}, {}, 0),
    ({"control": OVR_IRQ_ENABLE}, {"overrange": 1}, {}, 1),
    ({"overrange": 1, "control": OVR_IRQ_ENABLE}, {"status": ADC_OVR}, {}, 0),
]


def follows(release, setup, change, held, level):
    interrupt = Interrupt(release)
    run(interrupt, 2, **setup)
    assert interrupt.host_irq == 1 - level, (release, setup, change)
    response = [interrupt.step(**change)] + run(interrupt, 3, **held)
    assert response[1:] == [level] * 3, (release, setup, change, response)


def test_follows_within_two_cycles():
    for case in FOLLOW_CASES:
        follows("1.1", *case)


def test_rst_n():
    interrupt = pending_overrange()
    interrupt.step(control=IRQ_ENABLE | OVR_IRQ_ENABLE, frame_ready=1)

    # mid-traffic, with both sources active
    assert interrupt.step(overrange=1, frame_ready=1, rst_n=0) == 0
    assert (interrupt.control, interrupt.adc_ovr) == (0, 0)
    assert run(interrupt, 3, control=IRQ_ENABLE, frame_ready=1, rst_n=0) == [0] * 3
    assert interrupt.control == 0

    # low after release until an enable is set
    assert run(interrupt, 3, frame_ready=1) == [0] * 3
    interrupt.step(control=IRQ_ENABLE, frame_ready=1)
    assert interrupt.control == IRQ_ENABLE
    assert interrupt.step(frame_ready=1) == 1


def test_soft_reset_adc():
    interrupt = pending_overrange()
    interrupt.step(control=IRQ_ENABLE | OVR_IRQ_ENABLE)

    # registers kept, overrange from the front end is low
    assert run(interrupt, 4, overrange=1, soft_reset_adc=1) == [1] * 4
    assert interrupt.control == IRQ_ENABLE | OVR_IRQ_ENABLE
    assert run(interrupt, 3, overrange=1, status=ADC_OVR, soft_reset_adc=1) == [1, 0, 0]
    assert interrupt.adc_ovr == 0

    # frame source unaffected
    assert run(interrupt, 2, frame_ready=1, soft_reset_adc=1) == [1, 1]

    # overrange in the first cycle after the reset ends
    interrupt.step(overrange=1)
    assert interrupt.adc_ovr == 1
    assert run(interrupt, 2) == [1, 1]


def test_soft_reset_dsp():
    interrupt = Interrupt()
    interrupt.step(control=IRQ_ENABLE)
    assert run(interrupt, 2, frame_ready=1) == [1, 1]

    # frame_ready reads zero in reset, registers kept
    assert run(interrupt, 3, frame_ready=1, soft_reset_dsp=1) == [0] * 3
    assert interrupt.status & 1 == 0
    assert interrupt.control == IRQ_ENABLE

    # overrange source kept
    interrupt.step(control=IRQ_ENABLE | OVR_IRQ_ENABLE, soft_reset_dsp=1)
    interrupt.step(overrange=1, soft_reset_dsp=1)
    assert run(interrupt, 3, frame_ready=1, soft_reset_dsp=1) == [1] * 3
    run(interrupt, 2, status=ADC_OVR, soft_reset_dsp=1)
    assert run(interrupt, 2, frame_ready=1, soft_reset_dsp=1) == [0, 0]

    # frame in the first cycle after the reset ends
    assert interrupt.step(frame_ready=1) == 1


def test_release_1_0_1():
    interrupt = Interrupt("1.0.1")
    interrupt.step(control=IRQ_ENABLE | OVR_IRQ_ENABLE)
    assert interrupt.control == IRQ_ENABLE
    interrupt.step(control=0xFFFF)
    assert interrupt.control == IRQ_ENABLE

    # adc_ovr still set and cleared, never drives host_irq
    assert run(interrupt, 4, overrange=1) == [0] * 4
    assert interrupt.adc_ovr == 1
    assert run(interrupt, 2, frame_ready=1) == [1, 1]
    run(interrupt, 2, status=ADC_OVR)
    assert interrupt.adc_ovr == 0


def with_active_low(inputs):
    inputs = dict(inputs)
    inputs["control"] = inputs.get("control", 0) | IRQ_ACTIVE_LOW
    return inputs


def random_inputs(seed, cycles, control_mask=0xFFFF):
    generator = random.Random(seed)
    sequence = []
    for _ in range(cycles):
        inputs = {"overrange": int(generator.random() < 0.1), "frame_ready": int(generator.random() < 0.5)}
        if generator.random() < 0.2:
            inputs["control"] = generator.randrange(0x10000) & control_mask
        if generator.random() < 0.1:
            inputs["status"] = ADC_OVR
        if generator.random() < 0.02:
            inputs["rst_n"] = 0
        if generator.random() < 0.05:
            inputs["soft_reset_adc"] = 1
        if generator.random() < 0.05:
            inputs["soft_reset_dsp"] = 1
        sequence.append(inputs)
    return sequence


def same_responses(older, newer, sequence):
    levels = set()
    for inputs in sequence:
        level = older.step(**inputs)
        assert newer.step(**inputs) == level, inputs
        assert newer.control == older.control, inputs
        levels.add(level)
    assert levels == {0, 1}


def test_control_read_back():
    expected = {
        "1.0.1": IRQ_ENABLE,
        "1.1": IRQ_ENABLE | OVR_IRQ_ENABLE,
        "1.2": IRQ_ENABLE | OVR_IRQ_ENABLE,
        "1.3": IRQ_ENABLE | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW,
    }
    for release, bits in expected.items():
        interrupt = Interrupt(release)
        assert (interrupt.control, interrupt.host_irq) == (0, 0), release
        interrupt.step(control=0xFFFF)
        assert interrupt.control == bits, release

    # CONTROL[5] written and read back tells 1.3 from 1.2
    found = []
    for release in ("1.2", "1.3"):
        interrupt = Interrupt(release)
        interrupt.step(control=IRQ_ACTIVE_LOW)
        found.append(interrupt.control)
    assert found == [0, IRQ_ACTIVE_LOW]


def test_release_1_2():
    # the function of 1.1, also for a host that writes CONTROL[5] as one
    same_responses(Interrupt("1.1"), Interrupt("1.2"), random_inputs(12, 4000))


def test_host_of_1_2_on_1_3():
    same_responses(Interrupt("1.2"), Interrupt("1.3"), random_inputs(13, 4000, 0xFFFF & ~IRQ_ACTIVE_LOW))


def test_active_low_sources():
    interrupt = Interrupt("1.3")
    assert interrupt.step(control=IRQ_ACTIVE_LOW) == 0
    assert run(interrupt, 2) == [1, 1]

    # the frame source pulls host_irq low
    interrupt.step(control=IRQ_ACTIVE_LOW | IRQ_ENABLE)
    assert run(interrupt, 3, frame_ready=1) == [0] * 3
    assert run(interrupt, 2) == [1, 1]

    # the overrange source, sticky until its w1c
    interrupt.step(control=IRQ_ACTIVE_LOW | OVR_IRQ_ENABLE)
    interrupt.step(overrange=1)
    assert run(interrupt, 3) == [0] * 3

    # both sources, cleared one at a time
    assert run(interrupt, 2, control=IRQ_ACTIVE_LOW | IRQ_ENABLE | OVR_IRQ_ENABLE, frame_ready=1) == [0, 0]
    assert run(interrupt, 3, status=ADC_OVR, frame_ready=1) == [0] * 3
    assert interrupt.adc_ovr == 0
    assert run(interrupt, 2) == [1, 1]


def test_active_low_follows_within_two_cycles():
    # each 1.1 case inverted
    for setup, change, held, level in FOLLOW_CASES:
        if "control" in change:
            change = with_active_low(change)
        follows("1.3", with_active_low(setup), change, held, 1 - level)

    # the bit itself, with no source, the frame source and the overrange source set
    cases = [
        ({}, {"control": IRQ_ACTIVE_LOW}, {}, 1),
        ({"control": IRQ_ACTIVE_LOW}, {"control": 0}, {}, 0),
        ({"control": IRQ_ENABLE, "frame_ready": 1}, {"control": IRQ_ENABLE | IRQ_ACTIVE_LOW, "frame_ready": 1},
         FRAME, 0),
        ({"control": IRQ_ENABLE | IRQ_ACTIVE_LOW, "frame_ready": 1}, {"control": IRQ_ENABLE, "frame_ready": 1},
         FRAME, 1),
        ({"overrange": 1, "control": OVR_IRQ_ENABLE}, {"control": OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW}, {}, 0),
        ({"overrange": 1, "control": OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW}, {"control": OVR_IRQ_ENABLE}, {}, 1),
    ]
    for case in cases:
        follows("1.3", *case)


def test_active_low_rst_n():
    interrupt = Interrupt("1.3")
    interrupt.step(control=IRQ_ACTIVE_LOW | OVR_IRQ_ENABLE)
    assert run(interrupt, 2) == [1, 1]

    # low at once and while rst_n is low, whatever is written
    assert interrupt.step(overrange=1, rst_n=0) == 0
    assert (interrupt.control, interrupt.adc_ovr) == (0, 0)
    assert run(interrupt, 3, control=IRQ_ACTIVE_LOW, rst_n=0) == [0] * 3

    # low after the release until CONTROL[5] is written, then high at the second edge
    assert run(interrupt, 4, frame_ready=1, overrange=1) == [0] * 4
    assert interrupt.step(control=IRQ_ACTIVE_LOW) == 0
    assert interrupt.control == IRQ_ACTIVE_LOW
    assert run(interrupt, 2) == [1, 1]


def test_active_low_soft_resets():
    interrupt = Interrupt("1.3")
    interrupt.step(control=IRQ_ACTIVE_LOW | IRQ_ENABLE | OVR_IRQ_ENABLE)
    assert run(interrupt, 2, frame_ready=1) == [0, 0]

    # soft_reset_dsp drops the frame source and keeps the bit and the overrange source
    assert run(interrupt, 3, frame_ready=1, soft_reset_dsp=1) == [1] * 3
    interrupt.step(overrange=1, soft_reset_dsp=1)
    assert run(interrupt, 2, frame_ready=1, soft_reset_dsp=1) == [0, 0]
    assert interrupt.control == IRQ_ACTIVE_LOW | IRQ_ENABLE | OVR_IRQ_ENABLE

    # soft_reset_adc keeps adc_ovr and the bit, and takes no new overrange
    assert run(interrupt, 3, overrange=1, soft_reset_adc=1) == [0] * 3
    run(interrupt, 2, status=ADC_OVR, soft_reset_adc=1)
    assert run(interrupt, 3, overrange=1, soft_reset_adc=1) == [1] * 3
    assert interrupt.control == IRQ_ACTIVE_LOW | IRQ_ENABLE | OVR_IRQ_ENABLE

    # the frame source in the first cycle after the reset ends
    assert interrupt.step(frame_ready=1) == 0


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("%s failed: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
