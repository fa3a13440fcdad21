# Simulator command line of the project's own checks

# The check scripts fill in {files}, {top} and {args}. Every run is four-state and starts from X.
# Netlists run without their specify blocks, so every cell is without delay.
CHECK_SIM = $(PIN) $(SIM_TOOL) sim -f {files} --top {top} --seed 1 --threads 1 -nospecify {args}
