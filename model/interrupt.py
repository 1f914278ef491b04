IRQ_ENABLE = 0x0001
OVR_IRQ_ENABLE = 0x0010
IRQ_ACTIVE_LOW = 0x0020
FRAME_READY = 0x0001
ADC_OVR = 0x0004
RELEASES = ("1.0.1", "1.1", "1.2", "1.3")

# CONTROL bits that each release keeps, where 1.2 added only spare cells
CONTROL_MASKS = {
    "1.0.1": IRQ_ENABLE,
    "1.1": IRQ_ENABLE | OVR_IRQ_ENABLE,
    "1.2": IRQ_ENABLE | OVR_IRQ_ENABLE,
    "1.3": IRQ_ENABLE | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW,
}


class Interrupt:
    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError("unknown release %s" % release)
        self.control_mask = CONTROL_MASKS[release]
        self.reset()

    def reset(self):
        self.irq_enable = 0
        self.ovr_irq_enable = 0
        self.irq_active_low = 0
        self.adc_ovr = 0
        self.frame_ready = 0
        self.host_irq = 0

    @property
    def control(self):
        return (self.irq_enable * IRQ_ENABLE | self.ovr_irq_enable * OVR_IRQ_ENABLE
                | self.irq_active_low * IRQ_ACTIVE_LOW)

    @property
    def status(self):
        return self.frame_ready * FRAME_READY | self.adc_ovr * ADC_OVR

    def step(self, overrange=0, control=None, status=None, frame_ready=0,
             rst_n=1, soft_reset_adc=0, soft_reset_dsp=0):
        """One rising edge of clk_core; returns host_irq after the edge."""
        if not rst_n:
            self.reset()
            return self.host_irq

        # parts in reset
        overrange = 0 if soft_reset_adc else overrange
        frame_ready = 0 if soft_reset_dsp else frame_ready

        # host_irq from the bits before the edge, inverted in front of its register
        request = (self.irq_enable and frame_ready) or (self.ovr_irq_enable and self.adc_ovr)
        host_irq = bool(request) != bool(self.irq_active_low)

        # a new overrange wins over the w1c of the same cycle
        clear = status is not None and status & ADC_OVR
        self.adc_ovr = int(bool(overrange or (self.adc_ovr and not clear)))

        if control is not None:
            control &= self.control_mask
            self.irq_enable = int(bool(control & IRQ_ENABLE))
            self.ovr_irq_enable = int(bool(control & OVR_IRQ_ENABLE))
            self.irq_active_low = int(bool(control & IRQ_ACTIVE_LOW))

        self.frame_ready = int(bool(frame_ready))
        self.host_irq = int(bool(host_irq))
        return self.host_irq
