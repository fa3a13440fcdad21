# Drop the clock
/^create_clock /d
