held masks changed: Metal3
