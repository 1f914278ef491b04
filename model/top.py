from model.channelizer import channelize, prototype_taps
from model.correlator import Correlator
from model.decoder import ChipRecord, DecoderPool, SyncFlag
from model.discriminator import Discriminator
from model.frontend import CIC_SHIFT_RESET, NCO_WORD_RESET, downconvert

NUM_DECODERS = 4
RELEASES = ("2.0", "1.x")


class Result:
    def __init__(self, frames, flag_drops, store_drops, crc_errors, flags=()):
        self.frames = frames
        self.flag_drops = flag_drops
        self.store_drops = store_drops
        self.crc_errors = crc_errors
        self.flags = list(flags)


def receive(adc, thresholds=None, cic_shift=CIC_SHIFT_RESET, taps=None,
            nco_word=NCO_WORD_RESET, num_decoders=NUM_DECODERS, release="2.0"):
    """Frames as the host reads them, in queue order, from ADC samples that start at front-end count 0."""
    samples = downconvert(adc, nco_word, cic_shift)
    return receive_samples(samples, thresholds, taps, num_decoders, release)


def receive_samples(samples, thresholds=None, taps=None, num_decoders=NUM_DECODERS, release="2.0"):
    """As receive, from the front end's output samples (count, i, q).

    release "1.x" leaves out the discriminator's onset restart and offset bound
    and the decoder pool's owner-first decision, as releases 1.0.1 to 1.3 do."""
    if release not in RELEASES:
        raise ValueError("release is one of " + ", ".join(RELEASES))
    if taps is None:
        taps = prototype_taps()
    current = release == "2.0"
    discriminator = Discriminator(onset=current, bounded=current)
    correlator = Correlator(thresholds)
    pool = DecoderPool(num_decoders, owner_first=current)

    frames = []
    flags = []
    hold = 0
    for block, channels in channelize(samples, taps):
        for record in discriminator.block(block, channels, hold):
            flag = correlator.record(record, block)
            if flag:
                flags.append(flag)
            chip = ChipRecord(record["channel"], record["phase"], record["tc"],
                              record["s_step"], record["s_phase"], record["s"])
            frames.extend(pool.step(chip, SyncFlag(**flag) if flag else None))
        hold = pool.receiving
    return Result(frames, pool.flag_drops, pool.store_drops, pool.crc_errors, flags)
