"""Stokes parameters"""

from .fixed import as_int


def stokes(xr, xi, yr, yi):
    """Return the exact (I, Q, U, V) of paired samples, with Y conjugated."""
    xr, xi, yr, yi = (as_int(part) for part in (xr, xi, yr, yi))
    power_x = xr * xr + xi * xi
    power_y = yr * yr + yi * yi
    return power_x + power_y, power_x - power_y, 2 * (xr * yr + xi * yi), 2 * (xr * yi - xi * yr)
