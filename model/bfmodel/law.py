# ============================================================================
# law.py : matrix probe geometry and exact focusing delay
# ============================================================================
from dataclasses import dataclass

import numpy as np

TILE = 8
LINE_NEVER = 2048


@dataclass(frozen=True)
class Probe:
    centre_frequency: float = 4.0e6
    sound_speed: float = 1540.0
    sample_rate: float = 20.0e6
    elements_x: int = 32
    elements_y: int = 32
    tile_x: int = 0
    tile_y: int = 0

    @property
    def pitch(self):
        return self.sound_speed / self.centre_frequency / 2

    @property
    def metre_in_samples(self):
        return self.sample_rate / self.sound_speed

    def element_positions(self):
        """(64, 3) positions in metres of the tile's elements, element = 8*row + col."""
        if not (0 <= self.tile_x < self.elements_x // TILE and 0 <= self.tile_y < self.elements_y // TILE):
            raise ValueError("tile outside the array")
        e = np.arange(TILE * TILE)
        column = self.tile_x * TILE + e % TILE
        row = self.tile_y * TILE + e // TILE
        x = (column - (self.elements_x - 1) / 2) * self.pitch
        y = (row - (self.elements_y - 1) / 2) * self.pitch
        return np.stack([x, y, np.zeros_like(x)], axis=-1)

    def depth_sample(self, depth):
        """Output sample whose point on the beam lies at this depth (metres)."""
        return 2 * depth * self.metre_in_samples


def direction(azimuth, elevation):
    """Unit vector of a beam, angles in radians, z into the medium."""
    azimuth = np.asarray(azimuth, dtype=float)
    elevation = np.asarray(elevation, dtype=float)
    return np.stack([np.cos(elevation) * np.sin(azimuth),
                     np.sin(elevation),
                     np.cos(elevation) * np.cos(azimuth)], axis=-1)


@dataclass(frozen=True)
class Sector:
    """Events on a grid over the sector, each with a 2 x 2 group of receive beams."""
    half_angle_deg: float = 35.0
    events_x: int = 32
    events_y: int = 32

    @property
    def events(self):
        return self.events_x * self.events_y

    def beam_angles(self, event):
        """(4, 2) azimuth and elevation in radians of the four beams of an event."""
        ex, ey = event % self.events_x, event // self.events_x
        lines_x, lines_y = 2 * self.events_x, 2 * self.events_y
        grid_x = np.linspace(-self.half_angle_deg, self.half_angle_deg, lines_x)
        grid_y = np.linspace(-self.half_angle_deg, self.half_angle_deg, lines_y)
        beams = [(grid_x[2 * ex + b % 2], grid_y[2 * ey + b // 2]) for b in range(4)]
        return np.radians(np.array(beams))


def focal_range(samples):
    """Receive focal range r(m) = m c / (2 fs) of output sample m, in units of c / fs."""
    return np.asarray(samples, dtype=float) / 2


def exact_delay(probe, beam_directions, samples):
    """Exact delay in samples, shape (64, beams, len(samples)).

    Output sample m focuses at P = m c / (2 fs) along the beam, and the element
    delay is the transmit path |P| plus the return path |P - r_e|, in samples.
    """
    positions = probe.element_positions() * probe.metre_in_samples
    u = np.asarray(beam_directions, dtype=float)
    radius = focal_range(samples)
    points = radius[None, :, None] * u[:, None, :]
    offset = points[None, :, :, :] - positions[:, None, None, :]
    return radius + np.sqrt(np.sum(offset * offset, axis=-1))


def axis_distance(probe, beam_directions):
    """Distance (64, beams) of each element from each beam axis, in units of c / fs."""
    positions = probe.element_positions() * probe.metre_in_samples
    u = np.asarray(beam_directions, dtype=float)
    along = positions @ u.T
    square = np.sum(positions * positions, axis=-1)[:, None] - along * along
    return np.sqrt(np.maximum(square, 0.0))


def turn_on(probe, beam_directions, f_number, never=LINE_NEVER):
    """First output sample (64, beams) with the element within r(m) / (2F) of the axis.

    r(m) = m / 2, so the condition is m >= 4 F rho. The result is clipped to 0 and to
    never, the value that no line sample reaches.
    """
    if not f_number > 0:
        raise ValueError(f"F-number {f_number} must be positive")
    first = np.ceil(4.0 * f_number * axis_distance(probe, beam_directions))
    return np.clip(first, 0, never).astype(np.int64)
