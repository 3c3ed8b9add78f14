# Read-bank strip
export READ_STRIP_ROWS =
