0,/^ *fakeram_256x64 /s//fakeram_256x128 /
