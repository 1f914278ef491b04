import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.interrupt import ADC_OVR, IRQ_ENABLE, OVR_IRQ_ENABLE, Interrupt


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


def test_follows_within_two_cycles():
    # rise and fall of each of the four bits
    frame = {"frame_ready": 1}
    cases = [
        ({}, {"control": IRQ_ENABLE, "frame_ready": 1}, frame, 1),
        ({"control": IRQ_ENABLE, "frame_ready": 1}, {"control": 0, "frame_ready": 1}, frame, 0),
        ({"control": IRQ_ENABLE}, frame, frame, 1),
        ({"control": IRQ_ENABLE, "frame_ready": 1}, {}, {}, 0),
        ({"overrange": 1}, {"control": OVR_IRQ_ENABLE}, {}, 1),
        ({"overrange": 1, "control": OVR_IRQ_ENABLE}, {"control": 0}, {}, 0),
        ({"control": OVR_IRQ_ENABLE}, {"overrange": 1}, {}, 1),
        ({"overrange": 1, "control": OVR_IRQ_ENABLE}, {"status": ADC_OVR}, {}, 0),
    ]
    for setup, change, held, level in cases:
        interrupt = Interrupt()
        run(interrupt, 2, **setup)
        assert interrupt.host_irq == 1 - level, (setup, change)
        response = [interrupt.step(**change)] + run(interrupt, 3, **held)
        assert response[1:] == [level] * 3, (setup, change, response)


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
