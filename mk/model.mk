# REFERENCE MODEL

.PHONY: model-test known-frames

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model/tests

known-frames:
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_known_frames.py tests/cases/known_frames.hex
