# descriptors admitted while the command queue is full
s/^\( *assign desc_room = held <= 3'\)(QUEUE_DEPTH - 2);$/\1(QUEUE_DEPTH);/
