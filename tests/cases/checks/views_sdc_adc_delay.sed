/^set_input_delay .* -max 400 /s/-max 400 /-max 401 /
