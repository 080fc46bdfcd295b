# func: each slice counts with the power of its own whole run
