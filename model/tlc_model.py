# Tuba-TLC reference model

from collections import Counter, deque, namedtuple

ANTENNAS = 4
COUNT_MASK = 0xFFFF
HISTORY_DEPTH = 258
WRITTEN_LIMIT = 511
RECEIVE_SPACING = 4
ANTENNA_SPACING = 16
TRANSMIT_SPACING = 4
PAIRING_OFFSET = 4
GENERATOR_LEAD = 2
POWER_SHIFT = 6
ZERO = (0, 0)

NOT_READY_FLAG = 1 << 12

# Register addresses
ID = 0x000
THRESHOLD = 0x008
REANCHOR = 0x00C
ANT_CFG = 0x010
FLAGS = 0x020
ALARM = 0x024
STATE = 0x028
RESIDUAL = 0x030
APPLIED = 0x040

ANT_CFG_RESET = 0x0000_8800
ANT_CFG_FIELDS = 0x0007_FFFF
FLAGS_FIELDS = 0x1FFF

# Clamps seen at each rounding point, for coverage reports
saturations = Counter()


def history_miss_flag(antenna):
    return 1 << antenna


def receive_drop_flag(antenna):
    return 1 << (4 + antenna)


def transmit_drop_flag(antenna):
    return 1 << (8 + antenna)


# Arithmetic

def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, width, point):
    high = (1 << (width - 1)) - 1
    if value > high:
        saturations[point] += 1
        return high
    if value < -high - 1:
        saturations[point] += 1
        return -high - 1
    return value


def sign(value):
    return (value > 0) - (value < 0)


def csgn(value):
    return (sign(value[0]), sign(value[1]))


def basis(x1, x2, coefficient):
    x1_i, x1_q = x1
    x2_i, x2_q = x2
    s_i = sat(rnd(x1_i * x1_i - x1_q * x1_q, 15), 16, 's')
    s_q = sat(rnd(2 * x1_i * x1_q, 15), 16, 's')
    u3_i = sat(rnd(s_i * x2_i + s_q * x2_q, 15), 16, 'u3')
    u3_q = sat(rnd(s_q * x2_i - s_i * x2_q, 15), 16, 'u3')
    gain = rnd(2 * (x1_i * x1_i + x1_q * x1_q) + 3 * (x2_i * x2_i + x2_q * x2_q), 18)
    u5_i = sat(rnd(u3_i * gain, 12), 16, 'u5')
    u5_q = sat(rnd(u3_q * gain, 12), 16, 'u5')
    c_i, c_q = coefficient
    v_i = rnd(c_i * u3_i - c_q * u3_q, 14)
    v_q = rnd(c_i * u3_q + c_q * u3_i, 14)
    u5d_i = sat(u5_i - v_i, 16, 'u5d')
    u5d_q = sat(u5_q - v_q, 16, 'u5d')
    return (u3_i, u3_q), (u5d_i, u5d_q)


def window_entry(sample, point):
    return (sat(rnd(sample[0], 4), 12, point), sat(rnd(sample[1], 4), 12, point))


def update_coefficient(coefficient, u3, u5d, mu_c):
    k_i, k_q = csgn(u3)
    h_i = u5d[0] * k_i + u5d[1] * k_q
    h_q = u5d[1] * k_i - u5d[0] * k_q
    return (sat(coefficient[0] + (h_i >> mu_c), 16, 'c'),
            sat(coefficient[1] + (h_q >> mu_c), 16, 'c'))


def estimate(taps, window):
    a_i = 0
    a_q = 0
    for (w_i, w_q), (u_i, u_q) in zip(taps, window):
        a_i += w_i * u_i - w_q * u_q
        a_q += w_i * u_q + w_q * u_i
    return (sat(rnd(a_i, 10), 16, 'y'), sat(rnd(a_q, 10), 16, 'y'))


def clean(sample, y):
    return (sat(sample[0] - y[0], 16, 'e'), sat(sample[1] - y[1], 16, 'e'))


def update_taps(taps, window, error, mu):
    e_i, e_q = error
    updated = []
    for (w_i, w_q), entry in zip(taps, window):
        k_i, k_q = csgn(entry)
        g_i = e_i * k_i + e_q * k_q
        g_q = e_q * k_i - e_i * k_q
        updated.append((sat(w_i + (g_i >> mu), 16, 'tap'), sat(w_q + (g_q >> mu), 16, 'tap')))
    return updated


def residual(power, error):
    p = error[0] * error[0] + error[1] * error[1]
    return power - (power >> POWER_SHIFT) + (p >> POWER_SHIFT)


# Configuration

Settings = namedtuple('Settings', 'delay mu mu_c freeze_taps freeze_c reanchor')
ConfigSet = namedtuple('ConfigSet', 'number antennas')
IDLE_SETTINGS = Settings(0, 0, 0, False, False, 0)
EMPTY_SET = ConfigSet(0, (IDLE_SETTINGS,) * ANTENNAS)


def antenna_config(delay=0, mu=8, mu_c=8, freeze_taps=False, freeze_c=False, alarm=False):
    return (delay | mu << 8 | mu_c << 12 | int(freeze_taps) << 16 | int(freeze_c) << 17
            | int(alarm) << 18)


def decode_settings(value, reanchor):
    return Settings(value & 0xFF, (value >> 8) & 0xF, (value >> 12) & 0xF,
                    bool(value >> 16 & 1), bool(value >> 17 & 1), reanchor)


# Core

UNANCHORED = 'unanchored'
FIRST = 'first'
SECOND = 'second'
NORMAL = 'normal'

Received = namedtuple('Received', 'cycle antenna number outcome kind estimate error events')
Status = namedtuple('Status', 'residuals applied anchored ready')


class Antenna:
    def __init__(self, length):
        self.length = length
        self.transmit_count = 0
        self.written = 0
        self.history = deque(maxlen=HISTORY_DEPTH)
        self.receive_count = 0
        self.last_accepted = None
        self.anchored = False
        self.anchor_transmit = 0
        self.anchor_receive = 0
        self.restart = False
        self.previous_kind = None
        self.taps = [ZERO] * (2 * length)
        self.window = [ZERO] * (2 * length)
        self.staged = None
        self.set_waiting = False
        self.reanchor_pending = False
        self.coefficient = ZERO
        self.power = 0
        self.settings = IDLE_SETTINGS
        self.applied_point = (0, 0)

    def store(self, x1, x2):
        self.history.append((x1, x2))
        self.transmit_count = (self.transmit_count + 1) & COUNT_MASK
        self.written = min(self.written + 1, WRITTEN_LIMIT)

    def paired_transmit(self, number):
        return (self.anchor_transmit - PAIRING_OFFSET + (number - self.anchor_receive)
                - self.settings.delay) & COUNT_MASK

    # A read outside the history is a miss unless it is a start-up read, which lies within the
    # history's reach but before the first beat written since the core reset.
    def read_history(self, beat):
        distance = (self.transmit_count - 1 - beat) & COUNT_MASK
        within_reach = distance < HISTORY_DEPTH
        if within_reach and distance < self.written:
            return self.history[-1 - distance], False
        return None, not within_reach

    def advance_window(self, first):
        length = self.length
        if first:
            self.window = [ZERO] * (2 * length)
        else:
            u3, u5d = self.staged if self.staged else (ZERO, ZERO)
            self.window = ([u3] + self.window[:length - 1]
                           + [u5d] + self.window[length:2 * length - 1])
        self.staged = None

    def generate(self, number):
        beat = self.paired_transmit((number + GENERATOR_LEAD) & COUNT_MASK)
        word, missed = self.read_history(beat)
        x1, x2 = word if word else (ZERO, ZERO)
        u3, u5d = basis(x1, x2, self.coefficient)
        if not self.settings.freeze_c:
            self.coefficient = update_coefficient(self.coefficient, u3, u5d, self.settings.mu_c)
        self.staged = (window_entry(u3, 'window'), window_entry(u5d, 'window'))
        return missed


class Core:
    def __init__(self, length=6):
        if length not in (4, 6, 8):
            raise ValueError('FIR_LENGTH must be 4, 6 or 8')
        self.length = length
        self.in_reset = False
        self.reset()

    def reset(self):
        self.antennas = [Antenna(self.length) for _ in range(ANTENNAS)]
        self.shadow = EMPTY_SET
        self.ready = False
        self.last_receive = None
        self.last_transmit = None
        self.events = 0

    # A core reset also returns each antenna's applied settings and apply point to zero.
    def assert_reset(self):
        self.in_reset = True
        self.reset()

    def release_reset(self):
        self.in_reset = False

    def take_set(self, config_set):
        self.shadow = config_set
        for state, settings in zip(self.antennas, config_set.antennas):
            state.set_waiting = True
            if settings.reanchor:
                state.reanchor_pending = True

    def make_ready(self):
        self.ready = True

    def take_events(self):
        events = self.events
        self.events = 0
        return events

    def status(self):
        return Status(tuple(state.power for state in self.antennas),
                      tuple(state.applied_point for state in self.antennas),
                      tuple(state.anchored for state in self.antennas),
                      self.ready)

    # Transmit beat: returns the outcome and the flags it raised
    def transmit(self, cycle, antenna, x1, x2):
        if self.in_reset:
            return 'ignored', 0
        if not self.ready:
            self.events |= NOT_READY_FLAG
            return 'not_ready', NOT_READY_FLAG
        if self.last_transmit is not None and cycle - self.last_transmit < TRANSMIT_SPACING:
            flag = transmit_drop_flag(antenna)
            self.events |= flag
            return 'dropped', flag
        self.last_transmit = cycle
        self.antennas[antenna].store(x1, x2)
        return 'accepted', 0

    # Receive beat: cleans it with the estimate prepared by the previous beat
    def receive(self, cycle, antenna, sample):
        if self.in_reset:
            return Received(cycle, antenna, None, 'ignored', None, None, None, 0)
        if not self.ready:
            self.events |= NOT_READY_FLAG
            return Received(cycle, antenna, None, 'not_ready', None, None, None, NOT_READY_FLAG)
        state = self.antennas[antenna]
        number = state.receive_count
        state.receive_count = (number + 1) & COUNT_MASK

        # check spacing
        spaced = self.last_receive is None or cycle - self.last_receive >= RECEIVE_SPACING
        if state.last_accepted is not None and cycle - state.last_accepted < ANTENNA_SPACING:
            spaced = False
        if not spaced:
            flag = receive_drop_flag(antenna)
            self.events |= flag
            if state.anchored:
                state.restart = True
            return Received(cycle, antenna, number, 'dropped', None, None, None, flag)
        self.last_receive = cycle
        state.last_accepted = cycle

        # Apply the shadow set when one has arrived since the antenna's last apply. The apply
        # point reports the beat's own number, which is the count before this beat.
        if state.set_waiting:
            state.set_waiting = False
            settings = self.shadow.antennas[antenna]
            if state.reanchor_pending:
                state.reanchor_pending = False
                state.anchored = False
            state.settings = settings
            state.applied_point = (self.shadow.number, number)

        # kind of beat
        if not state.anchored:
            if state.written >= 1:
                state.anchored = True
                state.anchor_transmit = state.transmit_count
                state.anchor_receive = number
                kind = FIRST
            else:
                kind = UNANCHORED
        elif state.restart:
            kind = FIRST
        elif state.previous_kind == FIRST:
            kind = SECOND
        else:
            kind = NORMAL
        state.restart = False
        state.previous_kind = kind

        # clean and adapt
        y = estimate(state.taps, state.window) if kind == NORMAL else ZERO
        error = clean(sample, y)
        state.power = residual(state.power, error)
        if kind == UNANCHORED:
            return Received(cycle, antenna, number, 'accepted', kind, y, error, 0)
        if kind == NORMAL and not state.settings.freeze_taps:
            state.taps = update_taps(state.taps, state.window, error, state.settings.mu)
        state.advance_window(kind == FIRST)

        # start the basis sample two beats ahead
        events = 0
        if state.generate(number):
            events = history_miss_flag(antenna)
            self.events |= events
        return Received(cycle, antenna, number, 'accepted', kind, y, error, events)


# Register bank

def strobe_mask(strobes):
    mask = 0
    for byte in range(4):
        if strobes >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class Bank:
    def __init__(self, length=6):
        self.length = length
        self.reset()

    def reset(self):
        self.threshold = 0xFFFF_FFFF
        self.configuration = [ANT_CFG_RESET] * ANTENNAS
        self.requests = [0] * ANTENNAS
        self.flags = 0
        self.causes = 0
        self.sets_sent = 0
        self.status = Status((0,) * ANTENNAS, (ZERO,) * ANTENNAS, (False,) * ANTENNAS, False)

    # Every write to ANT_CFG sends a set, whatever its strobes. REANCHOR bits honour the strobes.
    @staticmethod
    def requests_set(address, data, strobes):
        address &= 0xFFC
        if ANT_CFG <= address < ANT_CFG + 4 * ANTENNAS:
            return True
        if address == REANCHOR:
            return bool(data & strobe_mask(strobes) & 0xF)
        return False

    def alarm_enables(self):
        return sum(1 << a for a in range(ANTENNAS) if self.configuration[a] >> 18 & 1)

    def send_set(self):
        self.sets_sent = (self.sets_sent + 1) % 256
        antennas = tuple(decode_settings(self.configuration[a], self.requests[a])
                         for a in range(ANTENNAS))
        self.requests = [0] * ANTENNAS
        return ConfigSet(self.sets_sent, antennas)

    def take_events(self, events):
        self.flags |= events

    # The core reset clears readiness and anchors in the bank. Residual powers and apply points
    # keep their last values until the core's first status set after the reset.
    def clear_core_status(self):
        self.status = self.status._replace(anchored=(False,) * ANTENNAS, ready=False)

    def take_status(self, status):
        self.status = status
        self.evaluate_alarm()

    def evaluate_alarm(self):
        enables = self.alarm_enables()
        for antenna in range(ANTENNAS):
            if enables >> antenna & 1 and self.status.residuals[antenna] > self.threshold:
                self.causes |= 1 << antenna

    # APB write: returns pslverr
    def write(self, address, data, strobes):
        address &= 0xFFC
        mask = strobe_mask(strobes)
        if address == THRESHOLD:
            self.threshold = (self.threshold & ~mask | data & mask) & 0xFFFF_FFFF
        elif address == REANCHOR:
            ones = data & mask & 0xF
            for antenna in range(ANTENNAS):
                self.requests[antenna] |= ones >> antenna & 1
        elif ANT_CFG <= address < ANT_CFG + 4 * ANTENNAS:
            antenna = (address - ANT_CFG) >> 2
            value = self.configuration[antenna] & ~mask | data & mask
            self.configuration[antenna] = value & ANT_CFG_FIELDS
        elif address == FLAGS:
            self.flags &= ~(data & mask)
        elif address == ALARM:
            self.causes &= ~(data & mask & 0xF)
        else:
            return True
        return False

    # APB read: returns data and pslverr
    def read(self, address, busy=False):
        address &= 0xFFC
        status = self.status
        if address == ID:
            return 0x544C_0200 | self.length, False
        if address == THRESHOLD:
            return self.threshold, False
        # REANCHOR is mapped, so a read returns zero without an error
        if address == REANCHOR:
            return 0, False
        if ANT_CFG <= address < ANT_CFG + 4 * ANTENNAS:
            return self.configuration[(address - ANT_CFG) >> 2], False
        if address == FLAGS:
            return self.flags, False
        if address == ALARM:
            return self.causes, False
        if address == STATE:
            anchored = sum(1 << a for a in range(ANTENNAS) if status.anchored[a])
            return self.sets_sent | int(busy) << 8 | int(status.ready) << 9 | anchored << 10, False
        if RESIDUAL <= address < RESIDUAL + 4 * ANTENNAS:
            return status.residuals[(address - RESIDUAL) >> 2], False
        if APPLIED <= address < APPLIED + 4 * ANTENNAS:
            number, count = status.applied[(address - APPLIED) >> 2]
            return number << 16 | count, False
        return 0, True
