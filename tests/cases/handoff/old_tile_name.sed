0,/^ sju[0-9]*_tile /s// sju_tile /
